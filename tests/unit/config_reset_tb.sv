`timescale 1ns/1ps
// AXI4-Lite accesses presented at every clk offset of a one-cycle core reset
module config_reset_tb #(
  parameter int FIRST_OFFSET = -12,
  parameter int LAST_OFFSET = 28
);

`ifdef RAWANG_FAST
  localparam real PERIOD = 6.666;
`else
  localparam real PERIOD = 8.333;
`endif
  localparam real CFG_DELAY = 0.3;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int KINDS = 7;
  localparam int TILE_BEATS = 2051;
  localparam int ACCESS_LIMIT = 400;
  localparam int POINT_LIMIT = 200;
  localparam real WATCHDOG_NS = 60.0e6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LINE_OFF_1 = 12'h180;
  localparam logic [11:0] HGT_OFF_1 = 12'h190;
  localparam logic [31:0] RUN_SET_0 = 32'h0000_0001;
  localparam logic [31:0] SET_1 = 32'h0000_0010;
  localparam logic [31:0] LINE_OFF_OLD = 32'h0005_5555;
  localparam logic [31:0] LINE_OFF_NEW = 32'h0010_0001;
  localparam logic [31:0] HGT_OFF_OLD = 32'h0000_1234;
  localparam logic [31:0] HGT_OFF_NEW = 32'h0000_4321;
  localparam int LONG_RESET = 20;
  localparam int PULSE_AFTER = 6;
  localparam int PRESENT_AFTER = 8;

  typedef enum int {
    CTRL_WRITE,
    CONSTANT_WRITE,
    STATUS_CLEAR,
    MANTISSA_WRITE,
    CTRL_READ,
    CONSTANT_READ,
    MANTISSA_READ
  } kind_t;

  string kind_names [KINDS] = '{"CTRL write", "LINE_OFF write", "STATUS W1C", "mantissa write", "CTRL read",
                                "LINE_OFF read", "mantissa read"};

  logic        clk = 0;
  logic        cfg_clk = 0;
  logic        rst_n = 0;
  logic        cfg_rst_n = 0;
  logic        pt_tvalid = 0;
  logic        pt_tready;
  logic [63:0] pt_tdata = '0;
  logic        pt_tlast = 0;
  logic        tl_tvalid = 0;
  logic        tl_tready;
  logic [31:0] tl_tdata = '0;
  logic        tl_tlast = 0;
  logic        rs_tvalid;
  logic        rs_tready = 1;
  logic [63:0] rs_tdata;
  logic [3:0]  rs_tuser;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = 4'hf;
  logic        cfg_bvalid;
  logic        cfg_bready = 1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rawang_rpc dut (.*);

  longint cycle;
  int failures;
  string trial_name = "setup";
  realtime reset_fall;
  realtime reset_rise;
  logic [17:0] mantissas [4][2][20];
  byte outcomes [KINDS][2][OFFSETS];
  int okay_count [KINDS];
  int error_count [KINDS];
  string return_lines [$];

  // clocks

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle++;

  always @(posedge clk) begin
    #(CFG_DELAY);
    cfg_clk = ~cfg_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog: the run did not end within %0.0f us", WATCHDOG_NS / 1000.0);
    $display("CONFIG RESET FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s: %s", trial_name, message);
  endfunction

  function automatic string response_name(logic [1:0] response);
    if (response === OKAY)
      return "OKAY";
    if (response === SLVERR)
      return "SLVERR";
    return $sformatf("response %b", response);
  endfunction

  // software's view of CTRL.RUN

  bit run_model;
  bit run_pending;
  bit run_reported;

  // Sample a quarter period after the clk edge, away from the testbench's own events on both clocks.
  always @(posedge clk) begin
    #(PERIOD / 4.0);
    if (pt_tready === 1'b1 && !run_model && !run_pending && !run_reported) begin
      run_reported = 1;
      fail("pt_tready high while CTRL.RUN, as last read or written, is 0");
    end
  end

  // AXI4-Lite master

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [1:0] response, output logic [31:0] rdata,
                        output realtime handshake, output realtime finish);
    int waited = 0;
    bit to_ctrl = address[11:2] == CTRL[11:2];
    response = 2'bxx;
    rdata = 'x;
    handshake = 0;
    finish = 0;
    if (write) begin
      cfg_awaddr = address;
      cfg_wdata = data;
      cfg_awvalid = 1;
      cfg_wvalid = 1;
      if (to_ctrl && data[0])
        run_pending = 1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1;
    end

    forever begin
      @(posedge cfg_clk);
      if (write ? (cfg_awready && cfg_wready) : cfg_arready)
        break;
      if (write && cfg_awready !== cfg_wready)
        fail($sformatf("AWREADY and WREADY apart on a write of 0x%03h", address));
      if (++waited == ACCESS_LIMIT)
        break;
    end
    handshake = $realtime;

    @(negedge cfg_clk);
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_awaddr = ~address;
    cfg_araddr = ~address;
    cfg_wdata = ~data;
    if (waited == ACCESS_LIMIT) begin
      run_pending = 0;
      fail($sformatf("no handshake for the %s of 0x%03h", write ? "write" : "read", address));
      return;
    end

    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (write ? cfg_bvalid : cfg_rvalid)
        break;
      if (++waited == ACCESS_LIMIT) begin
        run_pending = 0;
        fail($sformatf("no response to the %s of 0x%03h", write ? "write" : "read", address));
        return;
      end
    end
    response = write ? cfg_bresp : cfg_rresp;
    rdata = cfg_rdata;
    finish = $realtime;

    if (to_ctrl && write) begin
      run_pending = 0;
      if (response === OKAY)
        run_model = data[0];
    end
    if (to_ctrl && !write && response === OKAY)
      run_model = rdata[0];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    logic [31:0] rdata;
    realtime handshake;
    realtime finish;
    @(negedge cfg_clk);
    access(1, address, data, response, rdata, handshake, finish);
    if (response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h ended %s", data, address, response_name(response)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    realtime handshake;
    realtime finish;
    @(negedge cfg_clk);
    access(0, address, 0, response, data, handshake, finish);
    if (response !== OKAY)
      fail($sformatf("read of 0x%03h ended %s", address, response_name(response)));
  endtask

  // value checks

  function automatic void check_value(string what, logic [31:0] value, logic [31:0] first, logic [31:0] second);
    if (value === first || value === second)
      return;
    if (first === second)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, value, first));
    else
      fail($sformatf("%s read 0x%08h, expected 0x%08h or 0x%08h", what, value, first, second));
  endfunction

  // An access whose response came before rst_n fell was performed before the reset, and one whose handshake came
  // after the core had left reset was performed after it. An OKAY between the two may have gone either way, because
  // software treats an OKAY that overlaps a core reset like an access made before it.
  function automatic void check_timed(string what, logic [31:0] value, bit early, bit late, logic [31:0] value_before,
                                      logic [31:0] value_after);
    if (early)
      check_value(what, value, value_before, value_before);
    else if (late)
      check_value(what, value, value_after, value_after);
    else
      check_value(what, value, value_before, value_after);
  endfunction

  // coefficient mantissas

  function automatic logic [11:0] mantissa_address(int poly, int set, int term);
    return 12'(12'h800 + 'h100 * poly + 'h80 * set + 4 * term);
  endfunction

  function automatic logic [31:0] widen(logic [17:0] mantissa);
    return {{14{mantissa[17]}}, mantissa};
  endfunction

  task automatic check_mantissa(int poly, int set, int term);
    logic [31:0] value;
    read_register(mantissa_address(poly, set, term), value);
    if (value !== widen(mantissas[poly][set][term])) begin
      check_value($sformatf("untouched mantissa at 0x%03h", mantissa_address(poly, set, term)), value,
                  widen(mantissas[poly][set][term]), widen(mantissas[poly][set][term]));
      mantissas[poly][set][term] = value[17:0];
    end
  endtask

  task automatic program_mantissas();
    for (int set = 0; set < 2; set++) begin
      write_register(CTRL, set == 0 ? SET_1 : 32'h0);
      for (int poly = 0; poly < 4; poly++)
        for (int term = 0; term < 20; term++) begin
          mantissas[poly][set][term] = 18'(32'h9e37_79b9 * (80 * set + 20 * poly + term + 1) >> 7);
          write_register(mantissa_address(poly, set, term), widen(mantissas[poly][set][term]));
        end
    end
  endtask

  task automatic check_all_mantissas();
    for (int set = 0; set < 2; set++)
      for (int poly = 0; poly < 4; poly++)
        for (int term = 0; term < 20; term++)
          check_mantissa(poly, set, term);
  endtask

  // resets

  task automatic wait_negedge(longint target);
    do
      @(negedge clk);
    while (cycle < target);
  endtask

  task automatic long_reset();
    @(negedge clk);
    rst_n = 0;
    run_model = 0;
    repeat (8)
      @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_reset(longint fall_cycle);
    wait_negedge(fall_cycle);
    rst_n = 0;
    run_model = 0;
    reset_fall = $realtime;
    @(negedge clk);
    rst_n = 1;
    reset_rise = $realtime;
  endtask

  // point port against CTRL.RUN

  function automatic logic [31:0] tile_word(int beat, bit set);
    case (beat)
      0: return {set, 31'h0};
      1: return 32'h0;
      2: return {16'h0100, 16'h0100};
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_point_port(bit run, bit set);
    int waited;
    bit accepted = 0;
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      @(negedge clk);
      tl_tvalid = 1;
      tl_tlast = beat == TILE_BEATS - 1;
      tl_tdata = tile_word(beat, set);
      waited = 0;
      do begin
        @(posedge clk);
        if (++waited == ACCESS_LIMIT) begin
          fail($sformatf("tile beat %0d not taken", beat));
          @(negedge clk);
          tl_tvalid = 0;
          return;
        end
      end while (!tl_tready);
    end

    @(negedge clk);
    tl_tvalid = 0;
    tl_tlast = 0;
    pt_tvalid = 1;
    pt_tdata = {16'h00c5, 24'h001000, 24'h001000};
    for (int wait_cycle = 0; wait_cycle < POINT_LIMIT && !accepted; wait_cycle++) begin
      @(posedge clk);
      accepted = pt_tready;
    end
    @(negedge clk);
    pt_tvalid = 0;
    if (run && !accepted)
      fail($sformatf("pt_tready did not rise within %0d cycles of a complete tile while CTRL.RUN reads 1", POINT_LIMIT));
    if (!run && accepted)
      fail("a point was taken while CTRL.RUN reads 0");
  endtask

  // one trial

  task automatic run_trial(kind_t kind, int phase, int offset, int serial);
    int poly = serial % 4;
    int term = (serial / 4) % 20;
    logic [17:0] old_mantissa;
    logic [17:0] new_mantissa;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] rdata;
    realtime handshake;
    realtime finish;
    longint fall_cycle;
    bit early;
    bit late;
    logic [31:0] ctrl;
    logic [31:0] status;
    logic [31:0] line_offset;
    logic [31:0] height_offset;
    logic [31:0] mantissa;
    logic [31:0] ctrl_again;

    old_mantissa = mantissas[poly][1][term];
    new_mantissa = ~old_mantissa;
    trial_name = $sformatf("%s phase %0d offset %0d", kind_names[kind], phase, offset);
    run_reported = 0;

    // known state, block running on set 0
    long_reset();
    write_register(STATUS, 32'h1);
    write_register(CTRL, RUN_SET_0);
    write_register(LINE_OFF_1, LINE_OFF_OLD);
    write_register(HGT_OFF_1, HGT_OFF_OLD);
    repeat (16)
      @(negedge clk);

    case (kind)
      CTRL_WRITE: {write, address, data} = {1'b1, CTRL, RUN_SET_0};
      CONSTANT_WRITE: {write, address, data} = {1'b1, LINE_OFF_1, LINE_OFF_NEW};
      STATUS_CLEAR: {write, address, data} = {1'b1, STATUS, 32'h1};
      MANTISSA_WRITE: {write, address, data} = {1'b1, mantissa_address(poly, 1, term), widen(new_mantissa)};
      CTRL_READ: {write, address, data} = {1'b0, CTRL, 32'h0};
      CONSTANT_READ: {write, address, data} = {1'b0, LINE_OFF_1, 32'h0};
      default: {write, address, data} = {1'b0, mantissa_address(poly, 1, term), 32'h0};
    endcase

    // cfg_clk rises after the clk edges of odd cycles, so the parity of the reset cycle sets its phase
    fall_cycle = cycle + 4 - FIRST_OFFSET;
    if (fall_cycle % 2 != phase)
      fall_cycle++;
    fork
      pulse_reset(fall_cycle);
      begin
        wait_negedge(fall_cycle + offset);
        access(write, address, data, response, rdata, handshake, finish);
      end
    join
    early = finish < reset_fall;
    late = handshake > reset_rise + 2 * PERIOD;
    trial_name = {trial_name, " ", response_name(response)};

    if (response === OKAY) begin
      okay_count[kind]++;
      outcomes[kind][phase][offset - FIRST_OFFSET] = "O";
    end else if (response === SLVERR) begin
      error_count[kind]++;
      outcomes[kind][phase][offset - FIRST_OFFSET] = "S";
      if (early || handshake > reset_fall + 7 * PERIOD)
        fail("SLVERR for an access that did not meet the reset");
    end else begin
      outcomes[kind][phase][offset - FIRST_OFFSET] = "x";
      fail("neither OKAY nor SLVERR");
    end

    // read data
    if (!write && response === SLVERR)
      check_value("SLVERR data", rdata, 32'h0, 32'h0);
    if (!write && response === OKAY)
      case (kind)
        CTRL_READ: check_timed("CTRL", rdata, early, late, RUN_SET_0, 32'h0);
        CONSTANT_READ: check_timed("LINE_OFF", rdata, early, late, LINE_OFF_OLD, 32'h0);
        default: check_value("mantissa", rdata, widen(old_mantissa), widen(old_mantissa));
      endcase

    // Read back after a pause, so that a write the core performs late is seen. SLVERR means not performed after
    // the reset, so the target then shows its reset value.
    repeat (16)
      @(negedge cfg_clk);
    read_register(CTRL, ctrl);
    read_register(STATUS, status);
    read_register(LINE_OFF_1, line_offset);
    read_register(HGT_OFF_1, height_offset);
    if (kind == CTRL_WRITE && response === OKAY)
      check_timed("CTRL", ctrl, early, late, 32'h0, RUN_SET_0);
    else
      check_value("CTRL", ctrl, 32'h0, 32'h0);
    if (kind == STATUS_CLEAR && response === OKAY)
      check_timed("STATUS", status, early, late, 32'h1, 32'h0);
    else
      check_value("STATUS", status, 32'h1, 32'h1);
    if (kind == CONSTANT_WRITE && response === OKAY)
      check_timed("LINE_OFF", line_offset, early, late, 32'h0, LINE_OFF_NEW);
    else
      check_value("LINE_OFF", line_offset, 32'h0, 32'h0);
    check_value("HGT_OFF", height_offset, 32'h0, 32'h0);

    // The macros keep their contents through the reset, so a mantissa write that ended SLVERR may still have been
    // performed before it, but only whole.
    if (kind == MANTISSA_WRITE || kind == MANTISSA_READ) begin
      read_register(mantissa_address(poly, 1, term), mantissa);
      if (kind == MANTISSA_READ)
        check_value("mantissa", mantissa, widen(old_mantissa), widen(old_mantissa));
      else if (response === OKAY)
        check_value("mantissa", mantissa, widen(new_mantissa), widen(new_mantissa));
      else
        check_value("mantissa", mantissa, widen(old_mantissa), widen(new_mantissa));
      mantissas[poly][1][term] = mantissa[17:0];
      check_mantissa(poly ^ 1, 1, term);
      check_mantissa(poly ^ 2, 1, term);
      check_mantissa(poly, 0, term);
      if (term > 0)
        check_mantissa(poly, 1, term - 1);
      if (term < 19)
        check_mantissa(poly, 1, term + 1);
    end

    check_point_port(ctrl[0], ctrl[4]);
    read_register(CTRL, ctrl_again);
    check_value("CTRL after the tile", ctrl_again, ctrl, ctrl);
  endtask

  // return of accesses after a core reset

  // Counted in clk edges after rst_n rises: the core's reset synchronizer takes two, the request synchronizer two
  // more, and link rises at edge 12 after the request has been seen low for eight cycles. The slave's first link
  // stage takes it at the next cfg_clk edge, which is at edge 12 when cfg_clk rises there and at edge 13 otherwise.
  // The second stage follows two edges later and READY two after that, so the write is taken at edge 16 or 17.
  // Edge 12 holds in RTL only, where link changes before the delayed cfg_clk edge. On a netlist the register's
  // clock-to-output against the lag of cfg_clk decides, and that case may take one edge more.
  function automatic int return_edge(longint rise_cycle);
    return (rise_cycle + 12) % 2 == 1 ? 16 : 17;
  endfunction

  // A write is presented once READY must be low and waits through the reset, a 20-cycle one or a one-cycle one
  // that comes while link is still down after a 20-cycle one. The phase is the parity of the cycle in which rst_n
  // rises.
  task automatic run_return_trial(bit pulse, int phase);
    logic [1:0] response;
    logic [31:0] rdata;
    realtime handshake;
    realtime finish;
    longint fall_cycle;
    longint rise_cycle;
    longint ready_cycle;
    int expected;
    logic [31:0] value;

    if (pulse)
      trial_name = $sformatf("write through a one-cycle reset, phase %0d", phase);
    else
      trial_name = $sformatf("write through a %0d-cycle reset, phase %0d", LONG_RESET, phase);
    run_reported = 0;
    write_register(STATUS, 32'h1);

    fall_cycle = cycle + 4;
    rise_cycle = fall_cycle + LONG_RESET + (pulse ? PULSE_AFTER + 1 : 0);
    if (rise_cycle % 2 != phase) begin
      fall_cycle++;
      rise_cycle++;
    end
    ready_cycle = -1;
    fork
      begin
        wait_negedge(fall_cycle);
        rst_n = 0;
        run_model = 0;
        wait_negedge(fall_cycle + LONG_RESET);
        rst_n = 1;
        if (pulse) begin
          wait_negedge(fall_cycle + LONG_RESET + PULSE_AFTER);
          rst_n = 0;
          @(negedge clk);
          rst_n = 1;
        end
      end
      begin
        wait_negedge(fall_cycle + PRESENT_AFTER);
        access(1, HGT_OFF_1, HGT_OFF_NEW, response, rdata, handshake, finish);
      end
      begin
        wait_negedge(fall_cycle + PRESENT_AFTER);
        while (cfg_awready !== 1'b1 && cycle < rise_cycle + ACCESS_LIMIT)
          @(negedge clk);
        if (cfg_awready === 1'b1)
          ready_cycle = cycle;
      end
    join

    // AWREADY rises CFG_DELAY after the clk edge, so the negedge that sees it has that edge's count
    expected = return_edge(rise_cycle);
    if (ready_cycle < 0)
      fail("AWREADY did not rise");
    else if (ready_cycle <= rise_cycle)
      fail($sformatf("AWREADY rose %0d clk edges before rst_n rose", rise_cycle - ready_cycle));
    else if (ready_cycle - rise_cycle != expected)
      fail($sformatf("AWREADY at clk edge %0d after rst_n rose, expected %0d", ready_cycle - rise_cycle, expected));
    return_lines.push_back($sformatf("%s: AWREADY at clk edge %0d after rst_n rose, expected %0d", trial_name,
                                     ready_cycle < 0 ? -1 : ready_cycle - rise_cycle, expected));

    if (response !== OKAY)
      fail($sformatf("the waiting write ended %s", response_name(response)));
    read_register(HGT_OFF_1, value);
    check_value("HGT_OFF", value, HGT_OFF_NEW, HGT_OFF_NEW);
  endtask

  // trials

  initial begin
    int serial;
    bit covered;
    serial = 0;
    covered = 1;
    $display("clk %0.3f ns, cfg_clk %0.3f ns", PERIOD, 2 * PERIOD);
    repeat (10)
      @(negedge clk);
    cfg_rst_n = 1;
    rst_n = 1;
    program_mantissas();
    check_all_mantissas();

    for (int kind = 0; kind < KINDS; kind++)
      for (int phase = 0; phase < 2; phase++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          run_trial(kind_t'(kind), phase, offset, serial++);
    for (int pulse = 0; pulse < 2; pulse++)
      for (int phase = 0; phase < 2; phase++) begin
        run_return_trial(pulse, phase);
        serial++;
      end

    trial_name = "end of run";
    check_all_mantissas();

    // outcome by offset
    $display("outcome by offset %0d to %0d from the cycle in which rst_n falls (O OKAY, S SLVERR)", FIRST_OFFSET,
             LAST_OFFSET);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%-15s %3d OKAY %3d SLVERR", kind_names[kind], okay_count[kind], error_count[kind]);
      for (int phase = 0; phase < 2; phase++) begin
        string line;
        line = "";
        for (int index = 0; index < OFFSETS; index++)
          line = {line, string'(outcomes[kind][phase][index])};
        $display("  phase %0d  %s", phase, line);
        if (outcomes[kind][phase][0] != "O" || outcomes[kind][phase][OFFSETS - 1] != "O")
          covered = 0;
      end
      if (error_count[kind] == 0) begin
        trial_name = kind_names[kind];
        fail("no trial ended SLVERR");
      end
    end
    if (!covered) begin
      trial_name = "offsets";
      fail("the offsets do not reach OKAY on both sides of the reset");
    end

    foreach (return_lines[index])
      $display("%s", return_lines[index]);
    $display("%0d trials, %0d failures", serial, failures);
    if (failures == 0)
      $display("CONFIG RESET PASS");
    else
      $display("CONFIG RESET FAIL");
    $finish;
  end

endmodule
