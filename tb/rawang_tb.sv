`timescale 1ns/1ps
// Self-checking top-level testbench of rawang_rpc, one scenario per +test=NAME
module rawang_tb;
  import rpc_model_pkg::*;
  import rpc_stimulus_pkg::*;

  localparam int LANES = rawang_pkg::LANES;
  localparam int JOB_CYCLES = 80 / LANES;
  localparam int MIN_LATENCY = 4 * (JOB_CYCLES + 12);
  localparam int MOST_IN_FLIGHT = 16;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int STALL_LIMIT = 32;

  // clocks and resets
  real period_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // streams
  logic pt_tvalid;
  logic pt_tready;
  logic [63:0] pt_tdata;
  logic pt_tlast;
  logic tl_tvalid;
  logic tl_tready;
  logic [31:0] tl_tdata;
  logic tl_tlast;
  logic rs_tvalid;
  logic rs_tready;
  logic [63:0] rs_tdata;
  logic [3:0] rs_tuser;

  // configuration port
  logic cfg_awvalid;
  logic cfg_awready;
  logic [11:0] cfg_awaddr;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [11:0] cfg_araddr;
  logic cfg_rvalid;
  logic cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  // scan, held off
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rawang_rpc dut (.*);

  // bench state
  rpc_model model;
  string test;
  longint cycle;
  bit checking;
  int failures;
  bit finished;

  // stream stimulus
  logic [64:0] point_queue[$];
  logic [34:0] beat_queue[$];
  int point_gap;
  int point_gap_left;
  int result_mode;
  int result_ready_percent;
  int result_stall_left;
  bit pt_taken;
  bit tl_taken;
  int sync_wait;
  int coincidences;
  int coincidences_with_last;
  int blocked_by_use;
  int pt_stall;
  int tl_stall;
  longint result_cycles[$];
  bit rs_hold;
  logic [67:0] rs_held;
  longint first_result_cycle;
  longint last_result_cycle;
  int results_seen;
  longint points_accepted;

  // configuration master and its monitor
  int cfg_epoch;
  int access_count;
  bit write_open;
  bit read_open;
  int cfg_edges_in_reset;
  int ctrl_busy;
  longint ctrl_settle;
  realtime reset_assert_time[$];
  realtime reset_release_time[$];
  realtime write_seen;
  realtime read_seen;
  int interrupted_slverr;
  bit status_window;
  logic [31:0] status_values[$];
  logic [31:0] status_masks[$];
  logic [1:0] b_held;
  bit b_hold;
  logic [33:0] r_held;
  bit r_hold;
  int cfg_ready_mode;
  bit trace_cfg;

  // what software writes: set constants, mantissas, tiles
  rpc_scene scene;

  // errors

  function automatic void error(string text);
    failures++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  task automatic finish_test();
    int total;
    if (finished)
      return;
    finished = 1;
    total = failures + model.errors;
    $display("results checked %0d, points accepted %0d, accesses %0d", model.results_checked, points_accepted,
             access_count);
    $display("results with norm_sat %0d, range_sat %0d, clamped %0d, void_post %0d", model.status_seen[NORM_SAT],
             model.status_seen[RANGE_SAT], model.status_seen[CLAMPED], model.status_seen[VOID]);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d bench errors, %0d model mismatches", test, failures, model.errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 0;
    forever begin
      @(posedge clk);
      #0.3;
      cfg_clk = ~cfg_clk;
    end
  end

  // core-side drivers, on the falling edge

  always @(negedge clk) begin
    if (pt_taken || !pt_tvalid) begin
      pt_taken = 0;
      pt_tvalid = 0;
      if (point_gap_left > 0) begin
        point_gap_left--;
      end else if (point_queue.size() != 0) begin
        {pt_tlast, pt_tdata} = point_queue.pop_front();
        pt_tvalid = 1;
        point_gap_left = point_gap == 0 ? 0 : $urandom_range(0, point_gap);
      end
    end

    if (tl_taken || !tl_tvalid) begin
      tl_taken = 0;
      tl_tvalid = 0;
      if (beat_queue.size() != 0 && rst_n) begin
        if (beat_queue[0][34:33] != 2'd0) begin
          sync_wait++;
          if ((pt_tvalid && pt_tready && tl_tready && (beat_queue[0][34:33] == 2'd1 || pt_tlast)) || sync_wait > 4000) begin
            {tl_tlast, tl_tdata} = beat_queue.pop_front();
            tl_tvalid = 1;
            sync_wait = 0;
          end
        end else begin
          {tl_tlast, tl_tdata} = beat_queue.pop_front();
          tl_tvalid = 1;
        end
      end
    end

    case (result_mode)
      1: rs_tready = $urandom_range(0, 99) < result_ready_percent;
      2: begin
        if (result_stall_left > 0) begin
          result_stall_left--;
          rs_tready = 0;
        end else begin
          rs_tready = $urandom_range(0, 99) < result_ready_percent;
        end
      end
      default: rs_tready = 1;
    endcase
  end

  // core-side monitor

  function automatic bit slot_held(bit slot);
    return (model.current_valid && model.current_slot == slot) || (model.pending_valid && model.pending_slot == slot);
  endfunction

  function automatic bit ctrl_uncertain();
    return ctrl_busy != 0 || cycle < ctrl_settle;
  endfunction

  function automatic void check_ports();
    bit slot;
    if (!rst_n) begin
      if (pt_tready === 1'b1 || tl_tready === 1'b1 || rs_tvalid === 1'b1)
        error($sformatf("pt_tready %b tl_tready %b rs_tvalid %b while the core is in reset", pt_tready, tl_tready,
                        rs_tvalid));
      pt_stall = 0;
      tl_stall = 0;
      rs_hold = 0;
      return;
    end

    if ($isunknown({pt_tready, tl_tready, rs_tvalid}))
      error($sformatf("pt_tready %b tl_tready %b rs_tvalid %b unknown", pt_tready, tl_tready, rs_tvalid));
    if (rs_tvalid === 1'b1 && $isunknown({rs_tdata, rs_tuser}))
      error("rs_tdata or rs_tuser unknown while rs_tvalid is high");

    // point port
    if (pt_tready) begin
      if (!model.current_valid)
        error("pt_tready high with no current tile");
      else if (!ctrl_uncertain() && !model.run)
        error("pt_tready high while CTRL.RUN is 0");
      else if (!ctrl_uncertain() && model.header[model.current_slot].set != model.active_set)
        error($sformatf("pt_tready high while the current tile is for set %0d and CTRL.SET is %0d",
                        model.header[model.current_slot].set, model.active_set));
    end
    if (!pt_tready && pt_tvalid && model.run && model.current_valid && !ctrl_uncertain()
        && model.header[model.current_slot].set == model.active_set && model.in_flight() == 0)
      pt_stall++;
    else
      pt_stall = 0;
    if (pt_stall == STALL_LIMIT)
      error("pt_tready stays low with a current tile of the active set, CTRL.RUN set and the block empty");

    // tile port
    slot = model.target_slot;
    if (tl_tready && !model.in_stream()) begin
      if (slot_held(slot))
        error($sformatf("tl_tready high while slot %0d, the next to load, is current or pending", slot));
      else if (model.use_lower(0, slot, cycle, cycle) != 0)
        error($sformatf("tl_tready high while accepted points use slot %0d", slot));
    end
    if (!tl_tready && model.in_stream())
      error("tl_tready fell inside a tile stream");
    if (!tl_tready && !model.in_stream() && !slot_held(slot) && model.use_upper(0, slot, cycle, cycle) != 0)
      blocked_by_use++;
    if (!tl_tready && tl_tvalid && !model.in_stream() && !slot_held(slot) && model.use_upper(0, slot, cycle, cycle) == 0)
      tl_stall++;
    else
      tl_stall = 0;
    if (tl_stall == STALL_LIMIT)
      error($sformatf("tl_tready stays low while slot %0d is free", slot));

    // result port holds its payload
    if (rs_hold && (rs_tvalid !== 1'b1 || {rs_tuser, rs_tdata} !== rs_held))
      error("rs_tvalid or its payload changed before the transfer");
    rs_hold = rs_tvalid && !rs_tready;
    rs_held = {rs_tuser, rs_tdata};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES && !finished) begin
      error("watchdog: the run did not finish");
      finish_test();
    end
    if (checking) begin
      check_ports();
      if (pt_tvalid && pt_tready && rst_n) begin
        if (tl_tvalid && tl_tready && tl_tlast) begin
          coincidences++;
          if (pt_tlast)
            coincidences_with_last++;
        end
        void'(model.point_accept(pt_tdata, pt_tlast, cycle));
        points_accepted++;
        pt_taken = 1;
      end
      if (tl_tvalid && tl_tready && rst_n) begin
        model.tile_beat(tl_tdata, tl_tlast);
        tl_taken = 1;
      end
      if (rs_tvalid && rs_tready && rst_n) begin
        model.result_leave(rs_tdata, rs_tuser, cycle);
        result_cycles.push_back(cycle);
        if (results_seen == 0)
          first_result_cycle = cycle;
        last_result_cycle = cycle;
        results_seen++;
      end
      if (model.in_flight() > MOST_IN_FLIGHT)
        error($sformatf("%0d points between the point port and the result port", model.in_flight()));
      if (status_window)
        status_note();
    end
  end

  // configuration monitor

  always @(posedge cfg_clk) begin
    if (trace_cfg)
      $display("cfg %0d: rst %b%b aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d %08h", cycle, rst_n, cfg_rst_n, cfg_awvalid,
               cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready, cfg_bresp, cfg_arvalid, cfg_arready,
               cfg_rvalid, cfg_rready, cfg_rresp, cfg_rdata);
    if (checking) begin
      if (!cfg_rst_n) begin
        if (cfg_awready === 1'b1 || cfg_wready === 1'b1 || cfg_arready === 1'b1 || cfg_bvalid === 1'b1
            || cfg_rvalid === 1'b1)
          error("AXI4-Lite READY or response valid high while the slave is in reset");
      end else begin
        if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
          error("AXI4-Lite READY or response valid unknown");
        if (cfg_awready !== cfg_wready)
          error("AWREADY and WREADY differ");
        if (cfg_edges_in_reset >= 3 && (cfg_awready || cfg_wready || cfg_arready))
          error("AXI4-Lite READY high more than three cfg_clk cycles into a core reset");
        if (cfg_bvalid && !write_open)
          error("write response with no write outstanding");
        if (cfg_rvalid && !read_open)
          error("read response with no read outstanding");
        if (b_hold && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_held))
          error("BVALID or BRESP changed before BREADY");
        if (r_hold && (cfg_rvalid !== 1'b1 || {cfg_rdata, cfg_rresp} !== r_held))
          error("RVALID or its payload changed before RREADY");
        b_hold = cfg_bvalid && !cfg_bready;
        b_held = cfg_bresp;
        r_hold = cfg_rvalid && !cfg_rready;
        r_held = {cfg_rdata, cfg_rresp};
        if (cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready)
          write_open = 1;
        if (cfg_arvalid && cfg_arready)
          read_open = 1;
        if (cfg_bvalid && cfg_bready)
          write_open = 0;
        if (cfg_rvalid && cfg_rready)
          read_open = 0;
      end
    end
    if (!rst_n)
      cfg_edges_in_reset++;
    else
      cfg_edges_in_reset = 0;
  end

  always @(negedge cfg_clk) begin
    if (cfg_ready_mode == 1) begin
      cfg_bready = $urandom_range(0, 1);
      cfg_rready = $urandom_range(0, 1);
    end else if (cfg_ready_mode == 2) begin
      cfg_bready = 0;
      cfg_rready = 0;
    end else begin
      cfg_bready = 1;
      cfg_rready = 1;
    end
  end

  // STATUS can move while a read is in flight, so every value it took in the window is accepted
  function automatic void status_note();
    logic [31:0] value = model.status_word();
    logic [31:0] mask = model.status_mask();
    if (status_values.size() == 0 || status_values[$] != value || status_masks[$] != mask) begin
      status_values.push_back(value);
      status_masks.push_back(mask);
    end
  endfunction

  // The slave may pass an access to the core from the first cfg_clk edge that sees it, before its handshake, and
  // the core sees it through two stages. Just after a release the core still waits in its synchronizer while the
  // slave may not yet have seen link fall. So an access is 0: ordinary; 1: cut by a core reset, either response;
  // 2: cut before the core could have seen it, or taken during the reset, SLVERR; 3: taken just after a release,
  // SLVERR or ordinary.
  function automatic int access_fate(realtime seen, realtime handshake, realtime response);
    for (int k = 0; k < reset_assert_time.size(); k++) begin
      realtime assert_time = reset_assert_time[k];
      realtime release_time = reset_release_time[k];
      if (handshake >= assert_time && (release_time == 0 || handshake < release_time))
        return 2;
      if (handshake < assert_time && assert_time <= response)
        return (assert_time < seen + period_ns) ? 2 : 1;
      if (release_time != 0 && handshake >= release_time && handshake < release_time + 12 * period_ns)
        return 3;
    end
    return 0;
  endfunction

  // access requests, carried out by one write master and one read master
  typedef struct {
    int id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit align;
    bit judge;
    logic [1:0] wanted;
  } request_t;

  request_t write_requests[$];
  request_t read_requests[$];
  event write_requested;
  event read_requested;
  event access_finished;
  int next_request;
  logic [1:0] outcome_response[int];
  logic [31:0] outcome_data[int];
  bit outcome_done[int];

  function automatic bit is_ctrl(logic [11:0] address);
    return {address[11:2], 2'b00} == 12'h000;
  endfunction

  // wanted is the response that the scenario needs, or 2'b11 where the model decides alone
  function automatic int request_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                                       bit align = 1, logic [1:0] wanted = 2'b11);
    request_t request;
    next_request++;
    request.id = next_request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.align = align;
    request.judge = 1;
    request.wanted = wanted;
    if (is_ctrl(address))
      ctrl_busy++;
    write_requests.push_back(request);
    ->write_requested;
    return request.id;
  endfunction

  function automatic int request_read(logic [11:0] address, bit align = 1, bit judge = 1);
    request_t request;
    next_request++;
    request.id = next_request;
    request.address = address;
    request.data = 32'h0;
    request.strobe = 4'h0;
    request.align = align;
    request.judge = judge;
    request.wanted = 2'b11;
    read_requests.push_back(request);
    ->read_requested;
    return request.id;
  endfunction

  task automatic await(int id);
    while (!outcome_done.exists(id))
      @(access_finished);
  endtask

  // raw AXI4-Lite accesses; done is 0 when an AXI4-Lite reset dropped the access
  task automatic raw_write(input request_t request, output logic [1:0] response, output bit done,
                           output realtime handshake, output realtime response_time, output longint handshake_cycle,
                           output longint response_cycle);
    int epoch;
    done = 0;
    response = 2'b11;
    handshake = 0;
    response_time = 0;
    handshake_cycle = 0;
    response_cycle = 0;
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    if (request.align)
      @(negedge cfg_clk);
    epoch = cfg_epoch;
    cfg_awaddr = request.address;
    cfg_wdata = request.data;
    cfg_wstrb = request.strobe;
    cfg_awvalid = 1;
    cfg_wvalid = 1;
    write_seen = 0;
    forever begin
      @(posedge cfg_clk);
      if (write_seen == 0)
        write_seen = $realtime;
      if (epoch != cfg_epoch)
        return;
      if (cfg_awready && cfg_wready)
        break;
    end
    handshake = $realtime;
    handshake_cycle = cycle;
    @(negedge cfg_clk);
    if (epoch != cfg_epoch)
      return;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_awaddr = 12'($urandom);
    cfg_wdata = $urandom;
    forever begin
      @(posedge cfg_clk);
      if (epoch != cfg_epoch)
        return;
      if (cfg_bvalid && cfg_bready)
        break;
    end
    response = cfg_bresp;
    response_time = $realtime;
    response_cycle = cycle;
    done = 1;
    access_count++;
  endtask

  task automatic raw_read(input request_t request, output logic [1:0] response, output logic [31:0] data,
                          output bit done, output realtime handshake, output realtime response_time,
                          output longint handshake_cycle, output longint response_cycle);
    int epoch;
    done = 0;
    response = 2'b11;
    data = 32'h0;
    handshake = 0;
    response_time = 0;
    handshake_cycle = 0;
    response_cycle = 0;
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    if (request.align)
      @(negedge cfg_clk);
    epoch = cfg_epoch;
    cfg_araddr = request.address;
    cfg_arvalid = 1;
    read_seen = 0;
    forever begin
      @(posedge cfg_clk);
      if (read_seen == 0)
        read_seen = $realtime;
      if (epoch != cfg_epoch)
        return;
      if (cfg_arready)
        break;
    end
    handshake = $realtime;
    handshake_cycle = cycle;
    if ({request.address[11:2], 2'b00} == 12'h004) begin
      status_values.delete();
      status_masks.delete();
      status_window = 1;
      status_note();
    end
    @(negedge cfg_clk);
    if (epoch != cfg_epoch)
      return;
    cfg_arvalid = 0;
    cfg_araddr = 12'($urandom);
    forever begin
      @(posedge cfg_clk);
      if (epoch != cfg_epoch)
        return;
      if (cfg_rvalid && cfg_rready)
        break;
    end
    response = cfg_rresp;
    data = cfg_rdata;
    response_time = $realtime;
    response_cycle = cycle;
    status_window = 0;
    done = 1;
    access_count++;
  endtask

  // the model decides each response and takes each effect

  function automatic void judge_write(request_t request, logic [1:0] response, realtime handshake,
                                      realtime response_time, longint handshake_cycle, longint response_cycle);
    logic [1:0] expected;
    int fate;
    int poly, set, term;
    logic [11:0] address = request.address;
    fate = access_fate(write_seen, handshake, response_time);
    if (fate != 0 && response === SLVERR)
      interrupted_slverr++;
    if (fate == 2) begin
      if (response !== SLVERR)
        error($sformatf("write 0x%03h cut by a core reset before the core could see it: response %0d, expected SLVERR",
                        address, response));
      return;
    end
    if (fate == 3 && response === SLVERR) begin
      if (model.coefficient_address({address[11:2], 2'b00}, poly, set, term) && request.strobe == 4'hf)
        model.mantissa_known[set][poly][term] = 0;
      return;
    end
    if (fate == 1) begin
      if (response !== OKAY && response !== SLVERR)
        error($sformatf("write 0x%03h cut by a core reset: response %0d", address, response));
      else if (model.coefficient_address({address[11:2], 2'b00}, poly, set, term) && request.strobe == 4'hf) begin
        if (response == OKAY)
          model.write_apply(address, request.data);
        else
          model.mantissa_known[set][poly][term] = 0;
      end
      return;
    end
    expected = model.write_response(address, request.strobe, handshake_cycle, response_cycle);
    if (expected == 2'b11) begin
      if (response !== OKAY && response !== SLVERR)
        error($sformatf("write 0x%03h: response %0d", address, response));
    end else if (response !== expected) begin
      error($sformatf("write 0x%03h data 0x%08h strobe %b: response %0d, expected %0d", address, request.data,
                      request.strobe, response, expected));
    end
    if (request.wanted != 2'b11 && response !== request.wanted)
      error($sformatf("write 0x%03h: response %0d, the scenario needs %0d", address, response, request.wanted));
    if (response === OKAY && expected != SLVERR)
      model.write_apply(address, request.data);
  endfunction

  function automatic void judge_read(request_t request, logic [1:0] response, logic [31:0] data, realtime handshake,
                                     realtime response_time, longint handshake_cycle, longint response_cycle);
    logic [1:0] expected;
    logic [31:0] value, mask;
    int fate;
    bit matched;
    logic [11:0] address = request.address;
    logic [11:0] word = {address[11:2], 2'b00};
    fate = access_fate(read_seen, handshake, response_time);
    if (fate != 0 && response === SLVERR)
      interrupted_slverr++;
    if (fate == 2 || (fate != 0 && response === SLVERR)) begin
      if (response !== SLVERR || data !== 32'h0)
        error($sformatf("read 0x%03h cut by a core reset: response %0d data 0x%08h, expected SLVERR and 0", address,
                        response, data));
      return;
    end
    if (fate == 1) begin
      if (response !== OKAY)
        error($sformatf("read 0x%03h cut by a core reset: response %0d", address, response));
      return;
    end
    model.read_expect(address, expected, value, mask);
    if (response !== expected) begin
      error($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected));
      return;
    end
    if (word == 12'h004) begin
      matched = 0;
      foreach (status_values[k])
        if (((data ^ status_values[k]) & (status_masks[k] | 32'hffffffc0)) == 0)
          matched = 1;
      if (!matched) begin
        error($sformatf("read STATUS: 0x%08h, expected 0x%08h", data, status_values[$]));
        foreach (status_values[k])
          $display("  allowed 0x%08h mask 0x%08h", status_values[k], status_masks[k]);
      end
    end else if (word == 12'h008) begin
      for (int n = 0; n < 4; n++) begin
        int low = model.use_lower(n >= 2, n % 2, handshake_cycle, response_cycle);
        int high = model.use_upper(n >= 2, n % 2, handshake_cycle, response_cycle);
        int seen = int'(data[4*n +: 4]);
        if (seen < low || seen > high)
          error($sformatf("read USE: %s %0d count %0d, expected %0d to %0d", n >= 2 ? "set" : "slot", n % 2, seen, low,
                          high));
      end
      if (data[31:16] !== 16'h0)
        error($sformatf("read USE: 0x%08h has bits above 15", data));
    end else if (((data ^ value) & mask) != 0 || $isunknown(data & mask)) begin
      error($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, value));
    end
  endfunction

  initial begin : write_master
    request_t request;
    logic [1:0] response;
    bit done;
    realtime handshake, response_time;
    longint handshake_cycle, response_cycle;
    forever begin
      while (write_requests.size() == 0)
        @(write_requested);
      request = write_requests[0];
      raw_write(request, response, done, handshake, response_time, handshake_cycle, response_cycle);
      void'(write_requests.pop_front());
      if (done)
        judge_write(request, response, handshake, response_time, handshake_cycle, response_cycle);
      if (is_ctrl(request.address)) begin
        ctrl_busy--;
        ctrl_settle = cycle + 4;
      end
      outcome_response[request.id] = response;
      outcome_data[request.id] = 32'h0;
      outcome_done[request.id] = done;
      ->access_finished;
    end
  end

  initial begin : read_master
    request_t request;
    logic [1:0] response;
    logic [31:0] data;
    bit done;
    realtime handshake, response_time;
    longint handshake_cycle, response_cycle;
    forever begin
      while (read_requests.size() == 0)
        @(read_requested);
      request = read_requests[0];
      raw_read(request, response, data, done, handshake, response_time, handshake_cycle, response_cycle);
      void'(read_requests.pop_front());
      if (done && request.judge)
        judge_read(request, response, data, handshake, response_time, handshake_cycle, response_cycle);
      outcome_response[request.id] = response;
      outcome_data[request.id] = data;
      outcome_done[request.id] = done;
      ->access_finished;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    await(request_write(address, data));
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] wanted);
    await(request_write(address, data, 4'hf, 1, wanted));
  endtask

  task automatic read_register(logic [11:0] address);
    await(request_read(address));
  endtask

  // a read whose data the scenario looks at; align 0 presents it at once
  task automatic read_value(input logic [11:0] address, input bit align, output logic [31:0] data);
    int id = request_read(address, align);
    await(id);
    data = outcome_data[id];
  endtask

  // A write that an AXI4-Lite reset dropped after the core may have seen it: read the word back and take
  // whichever of the old and the new value it holds.
  task automatic resolve_write(logic [11:0] address, logic [31:0] written);
    logic [1:0] response;
    logic [31:0] value, mask;
    int id = request_read(address, 0, 0);
    await(id);
    model.read_expect(address, response, value, mask);
    if (outcome_response[id] !== OKAY)
      error($sformatf("read back of 0x%03h: response %0d", address, outcome_response[id]));
    else if (((outcome_data[id] ^ value) & mask) == 0)
      $display("write to 0x%03h dropped by the AXI4-Lite reset was not performed", address);
    else begin
      model.write_apply(address, written);
      model.read_expect(address, response, value, mask);
      if (((outcome_data[id] ^ value) & mask) != 0)
        error($sformatf("read back of 0x%03h: 0x%08h, neither the old nor the new value", address, outcome_data[id]));
      else
        $display("write to 0x%03h dropped by the AXI4-Lite reset was performed whole", address);
    end
  endtask

  function automatic logic [11:0] constant_address(int set, int offset);
    return 12'(12'h100 + 12'h80 * set + offset);
  endfunction

  function automatic logic [11:0] mantissa_address(int set, int poly, int term);
    return 12'(12'h800 + 12'h100 * poly + 12'h80 * set + 4 * term);
  endfunction

  task automatic set_control(bit run, bit set);
    write_register(12'h000, {27'h0, set, 3'h0, run});
  endtask

  // resets

  task automatic core_reset(int cycles);
    #0.7;
    $display("core reset at cycle %0d (%0t) for %0d cycles", cycle, $realtime, cycles);
    rst_n = 0;
    reset_assert_time.push_back($realtime);
    reset_release_time.push_back(0);
    model.reset_core();
    beat_queue.delete();
    tl_tvalid = 0;
    tl_taken = 0;
    rs_hold = 0;
    repeat (cycles) @(posedge clk);
    @(negedge cfg_clk);
    rst_n = 1;
    reset_release_time[$] = $realtime;
  endtask

  task automatic cfg_reset(int cycles);
    #0.7;
    $display("AXI4-Lite reset at cycle %0d (%0t) for %0d cfg_clk cycles", cycle, $realtime, cycles);
    cfg_rst_n = 0;
    cfg_epoch++;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    write_open = 0;
    read_open = 0;
    b_hold = 0;
    r_hold = 0;
    status_window = 0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
  endtask

  // stimulus

  function automatic void queue_tile(bit set, logic [23:0] row_offset, logic [23:0] col_offset,
                                     logic [15:0] row_scale, logic [15:0] col_scale, int early = 0, int late = 0);
    scene.tile_beats(beat_queue, set, row_offset, col_offset, row_scale, col_scale, early, late, 0);
  endfunction

  function automatic void queue_normal_tile(bit set, int style, int sync = 0);
    scene.normal_tile(beat_queue, set, style, sync);
  endfunction

  function automatic void queue_points(int count, bit set, int kind, bit last_at_end);
    scene.points(point_queue, count, set, kind, last_at_end);
  endfunction

  task automatic wait_beats_sent(longint limit = 60000);
    longint start = cycle;
    while (beat_queue.size() != 0 || (tl_tvalid && !tl_taken)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error("tile stream not taken in time");
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_drained(longint limit = 40000);
    longint start = cycle;
    while (point_queue.size() != 0 || (pt_tvalid && !pt_taken) || model.in_flight() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        error($sformatf("results not complete in time: %0d points queued, %0d in flight", point_queue.size(),
                        model.in_flight()));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_accept();
    longint seen = points_accepted;
    longint start = cycle;
    while (points_accepted == seen && cycle - start < 20000)
      @(posedge clk);
    if (points_accepted == seen)
      error("no point accepted in time");
  endtask

  // software's steps

  // The active set refuses writes, so software parks CTRL on the other set, with RUN low, while it programs one.
  task automatic program_set(int set);
    logic [11:0] address[$];
    logic [31:0] data[$];
    if (model.active_set == set)
      set_control(0, !set);
    scene.set_writes(set, address, data);
    foreach (address[k])
      write_register(address[k], data[k]);
  endtask

  task automatic check_set(int set);
    logic [11:0] address[$];
    logic [31:0] data[$];
    scene.set_writes(set, address, data);
    foreach (address[k])
      read_register(address[k]);
  endtask

  task automatic start_scene(int set, int set_style, int tile_style);
    scene.make_set(set, set_style);
    program_set(set);
    queue_normal_tile(set, tile_style);
    wait_beats_sent();
    set_control(1, set);
  endtask

  task automatic make_access_count_odd(bit odd);
    if ((access_count % 2 == 1) != odd)
      read_register(12'h000);
  endtask

  // scenarios

  // The rate is taken over 64 intervals of whole rotations in steady state: results 16 to 80 of 96
  // back-to-back points, after the loop has filled and before it drains.
  task automatic run_workload();
    real interval;
    int first;
    first = result_cycles.size() + 16;
    start_scene(0, 0, 0);
    queue_points(96, 0, 0, 0);
    wait_drained();
    interval = real'(result_cycles[first + 64] - result_cycles[first]) / 64.0;
    $display("FIGURE point_interval %0.2f", interval);
    $display("FIGURE lanes %0d", LANES);
    read_register(12'h008);
  endtask

  task automatic run_backpressure();
    start_scene(0, 1, 0);
    point_gap = 3;
    result_mode = 1;
    result_ready_percent = 40;
    queue_points(24, 0, 0, 0);
    wait_cycles(600);
    result_mode = 2;
    result_stall_left = 2500;
    result_ready_percent = 60;
    queue_points(24, 0, 0, 0);
    wait_cycles(1200);
    read_register(12'h008);
    wait_cycles(1400);
    result_mode = 1;
    result_ready_percent = 15;
    queue_points(12, 0, 0, 0);
    wait_drained(60000);

    // long stalls that start at different moments of a full pipeline
    point_gap = 0;
    for (int episode = 0; episode < 4; episode++) begin
      result_mode = 0;
      queue_points(20, 0, 0, episode == 3);
      wait_cycles(150 + 97 * episode);
      result_mode = 2;
      result_ready_percent = 100;
      result_stall_left = 1800 + 300 * episode;
      wait_cycles(1800 + 300 * episode);
      read_register(12'h008);
    end
    result_mode = 0;
    wait_drained(60000);
  endtask

  task automatic run_tileswap();
    scene.make_set(0, 0);
    program_set(0);
    set_control(1, 0);
    queue_points(8, 0, 0, 0);

    // two loads back to back, the second one ending as a point is taken
    queue_normal_tile(0, 0);
    queue_normal_tile(0, 3, 1);
    queue_points(40, 0, 0, 0);
    wait_beats_sent();
    read_register(12'h004);
    queue_points(6, 0, 0, 1);

    // the next load waits for slot 0 to drain, then ends with a pt_tlast transfer
    queue_points(10, 0, 0, 0);
    queue_normal_tile(0, 1, 2);
    while (beat_queue.size() > 1)
      @(posedge clk);
    queue_points(1, 0, 0, 1);
    queue_points(12, 0, 0, 0);
    wait_beats_sent();
    read_register(12'h004);

    // once more with a gap in the point stream, ending on slot 1
    queue_normal_tile(0, 2);
    wait_cycles(200);
    queue_points(6, 0, 0, 1);
    queue_points(8, 0, 0, 0);
    wait_beats_sent();
    read_register(12'h004);
    wait_drained();
    read_register(12'h004);
    read_register(12'h008);
    if (coincidences == 0)
      error("no point was accepted in the cycle of a tile's last beat");
    if (coincidences_with_last == 0)
      error("no tile completed in the cycle of a pt_tlast transfer");
    if (blocked_by_use == 0)
      error("the loader never waited for a slot in use");
    $display("tile beats with a point in their last cycle: %0d, with pt_tlast: %0d, cycles blocked by use: %0d",
             coincidences, coincidences_with_last, blocked_by_use);
  endtask

  task automatic run_setswitch();
    longint accepted;
    scene.make_set(1, 1);
    program_set(1);
    start_scene(0, 0, 0);
    queue_points(30, 0, 0, 0);
    wait_cycles(400);

    // set 1 active while the current tile belongs to set 0
    wait_accept();
    set_control(1, 1);
    write_expect(mantissa_address(0, 2, 7), 32'h00001234, SLVERR);
    write_expect(constant_address(1, 'h10), 32'h00000042, SLVERR);
    accepted = points_accepted;
    wait_cycles(300);
    if (points_accepted != accepted)
      error("a point was accepted while the current tile was for the other set");
    read_register(12'h004);
    read_register(12'h008);

    // back to set 0, then retire its tile
    set_control(1, 0);
    wait_cycles(200);
    point_queue.delete();
    queue_points(4, 0, 0, 1);
    wait_drained();
    read_register(12'h004);

    // set 1 before its tile arrives
    set_control(1, 1);
    queue_points(20, 1, 0, 0);
    accepted = points_accepted;
    wait_cycles(500);
    if (points_accepted != accepted)
      error("a point was accepted with no current tile");
    write_expect(mantissa_address(0, 1, 3), 32'h00000777, OKAY);
    scene.make_set(0, 2);
    program_set(0);
    queue_normal_tile(1, 0);
    wait_beats_sent();
    wait_drained();
    check_set(0);
    read_register(12'h008);
  endtask

  task automatic run_coefaccess();
    bit traffic_done;
    scene.make_set(1, 0);
    program_set(1);
    start_scene(0, 0, 0);
    queue_points(40, 0, 0, 1);
    traffic_done = 0;
    fork
      begin
        wait_drained();
        traffic_done = 1;
      end
      begin
        int round = 0;
        while (!traffic_done) begin
          int poly = $urandom_range(0, 3);
          int term = $urandom_range(0, 19);
          logic [17:0] value = 18'($urandom);
          int first, second;
          case (round % 6)
            0: read_register(mantissa_address(0, poly, term));
            1: write_expect(mantissa_address(1, poly, term), {{14{value[17]}}, value}, OKAY);
            2: read_register(mantissa_address(1, poly, term));
            3: write_expect(mantissa_address(0, poly, term), 32'h0001_5555, SLVERR);
            4: read_register(constant_address(0, 4 * $urandom_range(0, 19)));
            default: begin
              // a write and a read of one word at once: the write goes first
              first = request_write(mantissa_address(1, poly, term), {14'($urandom), value});
              second = request_read(mantissa_address(1, poly, term));
              await(first);
              await(second);
            end
          endcase
          round++;
        end
        $display("coefficient accesses during traffic: %0d", round);
      end
    join
    queue_normal_tile(1, 0);
    wait_beats_sent();
    set_control(1, 1);
    queue_points(16, 1, 0, 0);
    wait_drained();
  endtask

  // wait for the handshake of the access now on the port, then reset
  task automatic reset_after_handshake(bit core, bit write, realtime delay, int cycles);
    @(posedge cfg_clk);
    while (!(write ? (cfg_awvalid && cfg_awready) : (cfg_arvalid && cfg_arready)))
      @(posedge cfg_clk);
    #(delay);
    if (core)
      core_reset(cycles);
    else
      cfg_reset(cycles);
  endtask

  task automatic run_corereset();
    logic [31:0] data;
    int id;

    scene.make_set(1, 0);
    program_set(1);
    start_scene(0, 0, 0);
    queue_points(30, 0, 0, 0);
    wait_cycles(700);

    // odd count, a coefficient write cut by the reset before the core can see it
    make_access_count_odd(1);
    id = request_write(mantissa_address(1, 0, 5), 32'h0000_4321);
    @(negedge cfg_clk);
    @(posedge cfg_clk);
    core_reset(20);
    await(id);

    // a read in the first cycle after the release, then no point until CTRL.RUN is set
    read_value(12'h004, 0, data);
    if (data[0] !== 1'b1)
      error("STATUS.CORE_RESET is not set after a core reset");
    queue_normal_tile(0, 0);
    wait_beats_sent();
    wait_cycles(300);
    if (pt_tready !== 1'b0)
      error("pt_tready high before CTRL.RUN is set again");
    program_set(0);
    program_set(1);
    write_register(12'h004, 32'h1);
    read_register(12'h004);
    set_control(1, 0);
    wait_cycles(800);

    // even count with the port idle; the last write, to CTRL, must not come back after the reset
    make_access_count_odd(0);
    set_control(1, 0);
    make_access_count_odd(0);
    wait_cycles(37);
    core_reset(9);
    id = request_read(12'h000, 0);
    queue_normal_tile(0, 1);
    wait_beats_sent();
    await(id);
    wait_cycles(200);
    if (pt_tready !== 1'b0)
      error("pt_tready high before CTRL.RUN is set again");
    read_register(12'h004);
    program_set(0);
    set_control(1, 0);
    wait_cycles(500);

    // odd count, a read cut while points are in flight, then a write in the first cycle after the release
    make_access_count_odd(1);
    id = request_read(mantissa_address(0, 3, 2));
    @(negedge cfg_clk);
    @(posedge cfg_clk);
    core_reset(14);
    await(request_write(12'h000, 32'h1, 4'hf, 0, OKAY));
    await(id);
    queue_normal_tile(0, 0);
    wait_beats_sent();
    wait_drained();

    // a write cut after its handshake, either performed before the reset or ended with SLVERR
    program_set(0);
    set_control(1, 0);
    queue_points(12, 0, 0, 0);
    wait_cycles(300);
    id = request_write(mantissa_address(1, 2, 2), 32'h0000_2222);
    reset_after_handshake(1, 1, 2.0, 11);
    read_value(12'h004, 0, data);
    await(id);
    if (interrupted_slverr == 0)
      error("no access cut by a core reset ended with SLVERR");
    $display("accesses cut by a core reset that ended with SLVERR: %0d", interrupted_slverr);

    // accesses cut at every phase of the handshake
    for (int step = 0; step < 8; step++) begin
      id = (step % 2 == 0) ? request_write(constant_address(1, 'h20), $urandom) : request_read(12'h004);
      @(negedge cfg_clk);
      @(posedge cfg_clk);
      #(period_ns * step / 2.0 + 0.2);
      core_reset(3 + step);
      await(id);
    end

    program_set(1);
    program_set(0);
    queue_normal_tile(0, 2);
    wait_beats_sent();
    set_control(1, 0);
    wait_drained();
    read_register(12'h004);
    read_register(12'h008);
  endtask

  task automatic run_cfgreset();
    logic [31:0] data;
    int id;

    scene.make_set(1, 0);
    program_set(1);
    start_scene(0, 0, 0);
    queue_points(44, 0, 0, 0);
    wait_cycles(500);

    // odd count, a write dropped before the core could sample it is not performed
    make_access_count_odd(1);
    id = request_write(mantissa_address(1, 1, 4), 32'h0002_0202);
    @(negedge cfg_clk);
    @(posedge cfg_clk);
    cfg_reset(6);
    await(id);
    if (outcome_done[id])
      error("a write survived an AXI4-Lite reset with a response");
    read_value(mantissa_address(1, 1, 4), 0, data);

    // a write dropped after its handshake may have been performed, but only whole
    id = request_write(mantissa_address(1, 0, 13), 32'h0003_1313);
    reset_after_handshake(0, 1, 1.0, 5);
    await(id);
    resolve_write(mantissa_address(1, 0, 13), 32'h0003_1313);

    // even count, the last write a W1C that must not come back after the reset
    write_register(12'h004, 32'h2);
    queue_tile(1, 24'h0, 24'h0, 16'h10, 16'h10, 5);
    wait_beats_sent();
    make_access_count_odd(0);
    wait_cycles(60);
    cfg_reset(4);
    await(request_write(mantissa_address(1, 2, 9), 32'h0000_0999, 4'hf, 0, OKAY));
    read_register(12'h004);
    read_register(mantissa_address(1, 2, 9));

    // a write still waiting for READY when the reset comes is not performed
    make_access_count_odd(1);
    id = request_write(mantissa_address(1, 3, 11), 32'h0001_1111);
    @(negedge cfg_clk);
    #2;
    cfg_reset(3);
    await(id);
    read_value(mantissa_address(1, 3, 11), 0, data);

    // a read in flight when the reset comes
    id = request_read(constant_address(0, 'h14));
    @(posedge cfg_clk);
    while (!(cfg_arvalid && cfg_arready))
      @(posedge cfg_clk);
    @(posedge cfg_clk);
    #3;
    cfg_reset(5);
    await(id);
    read_value(constant_address(0, 'h14), 0, data);

    // responses held by BREADY and RREADY low must fall as the reset is asserted
    cfg_ready_mode = 2;
    id = request_read(12'h000);
    do
      @(posedge cfg_clk);
    while (cfg_rvalid !== 1'b1);
    cfg_reset(3);
    await(id);
    id = request_write(constant_address(1, 'h4c), 32'h0000_4c4c);
    do
      @(posedge cfg_clk);
    while (cfg_bvalid !== 1'b1);
    cfg_reset(3);
    await(id);
    cfg_ready_mode = 0;
    resolve_write(constant_address(1, 'h4c), 32'h0000_4c4c);

    // register writes dropped at every phase of the handshake, each performed whole or not at all
    for (int step = 0; step < 18; step++) begin
      logic [11:0] address = constant_address(1, 4 * (step % 19));
      logic [31:0] written = $urandom;
      id = request_write(address, written);
      @(negedge cfg_clk);
      @(posedge cfg_clk);
      #(period_ns * step / 3.0);
      cfg_reset(2 + step % 3);
      await(id);
      resolve_write(address, written);
    end
    read_register(12'h004);
    write_register(12'h004, 32'h2);
    read_register(12'h004);
    queue_points(8, 0, 0, 0);
    wait_drained();
    read_register(12'h008);
  endtask

  task automatic run_malformed();
    logic [31:0] data;
    start_scene(0, 0, 0);
    queue_points(40, 0, 0, 0);
    wait_cycles(300);

    // early TLAST in the posts, then a good tile at once into the same slot
    scene.make_posts(3);
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 100);
    wait_beats_sent();
    read_register(12'h004);
    write_register(12'h004, 32'h2);
    read_register(12'h004);
    queue_normal_tile(0, 0);
    wait_beats_sent();
    read_register(12'h004);
    queue_points(4, 0, 0, 1);
    queue_points(10, 0, 0, 0);
    wait_drained();

    // early TLAST in the header and on beat 0
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 2);
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 1);
    beat_queue.push_back({2'd0, 1'b1, 32'h8000_0000});
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 2049);
    wait_beats_sent();
    read_register(12'h004);
    write_register(12'h004, 32'h2);

    // late TLAST: the rest up to the next TLAST is dropped
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 0, 1);
    queue_tile(0, 24'h0, 24'h0, 16'h100, 16'h100, 0, 37);
    wait_beats_sent();
    read_value(12'h004, 1, data);
    if (data[5] !== 1'b0)
      error("a malformed tile became pending");

    // a good tile now goes to the same slot, then takes over
    queue_normal_tile(0, 1);
    wait_beats_sent();
    read_register(12'h004);
    queue_points(6, 0, 0, 1);
    queue_points(16, 0, 0, 0);
    wait_drained();
    read_register(12'h004);
    write_register(12'h004, 32'h2);
    read_register(12'h004);
  endtask

  task automatic run_slverr();
    logic [11:0] unmapped[$] = '{12'h00c, 12'h010, 12'h0fc, 12'h150, 12'h17c, 12'h1d0, 12'h1fc, 12'h200, 12'h7fc,
                                  12'h850, 12'h87c, 12'h8d0, 12'hb7c, 12'hc00, 12'hffc};
    logic [3:0] strobes[$] = '{4'b0000, 4'b0111, 4'b1110, 4'b1011, 4'b0001, 4'b1101};
    cfg_ready_mode = 1;

    // reset values
    read_register(12'h000);
    read_register(12'h004);
    read_register(12'h008);
    for (int offset = 0; offset <= 'h4c; offset += 4) begin
      read_register(constant_address(0, offset));
      read_register(constant_address(1, offset));
    end

    // unmapped and read-only addresses
    foreach (unmapped[k]) begin
      read_register(unmapped[k]);
      write_register(unmapped[k], $urandom);
    end
    write_register(12'h008, 32'hffffffff);
    read_register(12'h008);
    write_register(12'h004, 32'hffffffc0);
    read_register(12'h004);
    read_register(12'h003);
    read_register(12'h101);

    // every field of set 1, with bits outside the fields set, and the active set refused
    for (int offset = 0; offset <= 'h4c; offset += 4) begin
      write_register(constant_address(1, offset), $urandom);
      write_register(constant_address(0, offset), $urandom);
      read_register(constant_address(1, offset));
      read_register(constant_address(0, offset));
    end
    for (int term = 0; term < 20; term++) begin
      write_register(mantissa_address(1, term % 4, term), $urandom);
      read_register(mantissa_address(1, term % 4, term));
      write_register(mantissa_address(0, term % 4, term), $urandom);
    end

    // bad strobes change nothing
    foreach (strobes[k]) begin
      await(request_write(12'h000, 32'h11, strobes[k]));
      await(request_write(constant_address(1, 'h20), $urandom, strobes[k]));
      await(request_write(mantissa_address(1, 2, 6), $urandom, strobes[k]));
    end
    read_register(12'h000);
    read_register(constant_address(1, 'h20));
    read_register(mantissa_address(1, 2, 6));
    write_register(12'h002, 32'h10);
    read_register(12'h000);

    // a set in use is refused until its points are done
    cfg_ready_mode = 0;
    scene.make_set(1, 0);
    program_set(1);
    queue_normal_tile(1, 0);
    wait_beats_sent();
    set_control(1, 1);
    queue_points(12, 1, 0, 1);
    wait_accept();
    wait_accept();
    set_control(1, 0);
    write_expect(constant_address(1, 'h08), 32'h1234, SLVERR);
    write_expect(mantissa_address(1, 0, 0), 32'h1234, SLVERR);
    read_register(12'h008);
    set_control(1, 1);
    wait_drained();
    set_control(1, 0);
    write_expect(constant_address(1, 'h08), {8'h0, scene.set_value[1].sample_offset}, OKAY);
    read_register(12'h008);
    read_register(12'h004);
    write_register(12'h004, 32'h3);
    read_register(12'h004);
  endtask

  // one batch of points on a fresh set and tile; the last point retires the tile
  task automatic edge_phase(int set, int set_style, int tile_style, int kind, int count);
    scene.make_set(set, set_style);
    program_set(set);
    queue_normal_tile(set, tile_style);
    wait_beats_sent();
    set_control(1, set);
    queue_points(count, set, kind, 1);
    wait_drained();
  endtask

  task automatic run_edges();
    // lines and samples off the image, then a tile that covers only part of the ground
    edge_phase(0, 0, 0, 1, 16);
    scene.make_set(1, 0);
    program_set(1);
    scene.make_posts(0);
    queue_tile(1, 24'h200000, 24'hf00000, 16'(16 * 200), 16'(16 * 9), 0);
    wait_beats_sent();
    set_control(1, 1);
    queue_points(12, 1, 1, 1);
    wait_drained();

    // void posts, and a latitude denominator through zero
    edge_phase(0, 0, 1, 0, 16);
    edge_phase(1, 2, 0, 2, 18);

    // extreme exponents over high terrain, strong terrain over random posts
    edge_phase(0, 3, 2, 0, 6);
    edge_phase(1, 4, 2, 0, 6);
    edge_phase(0, 1, 3, 0, 10);

    // a saturating map, then random mantissas and exponents
    edge_phase(1, 5, 2, 1, 8);
    edge_phase(0, 6, 3, 1, 12);
    read_register(12'h008);
  endtask

  // main sequence

  initial begin
    model = new(MIN_LATENCY);
    test = "workload";
    void'($value$plusargs("test=%s", test));
    trace_cfg = $test$plusargs("trace_cfg");
    cycle = 0;
    checking = 0;
    failures = 0;
    finished = 0;
    point_gap = 0;
    point_gap_left = 0;
    result_mode = 0;
    result_ready_percent = 100;
    result_stall_left = 0;
    pt_taken = 0;
    tl_taken = 0;
    sync_wait = 0;
    coincidences = 0;
    coincidences_with_last = 0;
    blocked_by_use = 0;
    pt_stall = 0;
    tl_stall = 0;
    rs_hold = 0;
    rs_held = '0;
    first_result_cycle = 0;
    last_result_cycle = 0;
    results_seen = 0;
    points_accepted = 0;
    next_request = 0;
    interrupted_slverr = 0;
    write_seen = 0;
    read_seen = 0;
    cfg_epoch = 0;
    access_count = 0;
    write_open = 0;
    read_open = 0;
    cfg_edges_in_reset = 0;
    ctrl_busy = 0;
    ctrl_settle = 0;
    status_window = 0;
    b_hold = 0;
    r_hold = 0;
    b_held = '0;
    r_held = '0;
    cfg_ready_mode = 0;
    scene = new();

    rst_n = 0;
    cfg_rst_n = 0;
    pt_tvalid = 0;
    pt_tdata = '0;
    pt_tlast = 0;
    tl_tvalid = 0;
    tl_tdata = '0;
    tl_tlast = 0;
    rs_tready = 0;
    cfg_awvalid = 0;
    cfg_awaddr = '0;
    cfg_wvalid = 0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1;
    cfg_arvalid = 0;
    cfg_araddr = '0;
    cfg_rready = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    reset_assert_time.push_back(0);
    reset_release_time.push_back(0);

    // scan_mode bypasses the reset synchronizers, so it is raised only inside the first reset
    repeat (3) @(posedge clk);
    scan_mode = 1;
    repeat (3) @(posedge clk);
    scan_mode = 0;
    repeat (4) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    rst_n = 1;
    reset_release_time[0] = $realtime;
    checking = 1;
    $display("test %s, %0d lanes, clk %0.3f ns", test, LANES, period_ns);

    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "tileswap": run_tileswap();
      "setswitch": run_setswitch();
      "coefaccess": run_coefaccess();
      "corereset": run_corereset();
      "cfgreset": run_cfgreset();
      "malformed": run_malformed();
      "slverr": run_slverr();
      "edges": run_edges();
      default: error($sformatf("unknown test %s", test));
    endcase
    wait_drained();
    wait_cycles(20);
    if (model.in_flight() != 0)
      error("points still in flight at the end");
    finish_test();
  end

endmodule
