`timescale 1ns/1ps
// point_input against the reference model, with its occupancy and latency
module point_input_tb;
  import rawang_pkg::*;
  import rpc_model_pkg::*;

  localparam int POINTS = 30000;
  localparam int LATENCY_SAMPLES = 32;
  localparam int MOST_HELD = 4;

  logic clk;
  logic rst_n;
  logic pt_tvalid;
  logic pt_tready;
  logic [63:0] pt_tdata;
  logic pt_tlast;
  logic run;
  logic active_set;
  logic tile_current;
  logic current_slot;
  logic current_set;
  logic point_accept;
  logic accept_slot;
  logic accept_set;
  logic tile_retire;
  pixel_t [1:0] line_offset;
  logic [1:0][15:0] line_recip;
  logic [1:0][4:0] line_shift;
  pixel_t [1:0] sample_offset;
  logic [1:0][15:0] sample_recip;
  logic [1:0][4:0] sample_shift;
  logic admit_valid;
  logic admit_ready;
  norm_t admit_s;
  norm_t admit_l;
  tag_t admit_tag;
  logic admit_set;
  logic admit_slot;
  logic admit_norm_sat;

  point_input u_point_input (.*);

  typedef struct {
    longint s;
    longint l;
    logic [15:0] tag;
    bit set;
    bit slot;
    bit norm_sat;
    longint accepted;
  } waiting_t;

  waiting_t expected [$];
  longint cycle;
  longint accepted;
  longint admitted;
  int held_by_set [2];
  int most_held;
  int saturated;
  int failures;
  logic [15:0] next_tag;

  // transfers seen at the last rising edge
  bit accept_seen;
  bit retire_seen;
  bit admit_seen;
  bit run_before;
  longint last_latency;

  // driver state
  int stall;
  int tile_gap;
  int set_switch;

  initial begin
    clk = 0;
    forever #3.333 clk = ~clk;
  end

  task automatic fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // monitor, at every rising edge
  task automatic observe();
    cycle++;
    accept_seen = 0;
    retire_seen = 0;
    admit_seen = 0;
    if (rst_n) begin
      // pt_tready may follow run a cycle late, which the port cannot show, because CTRL.RUN changes only by an
      // AXI4-Lite write
      if (pt_tready && !((run || run_before) && tile_current && current_set == active_set))
        fail($sformatf("pt_tready high with run %b, tile current %b, tile set %b, active set %b", run, tile_current,
                       current_set, active_set));
      if (point_accept !== (pt_tvalid && pt_tready))
        fail($sformatf("point_accept %b with pt_tvalid %b pt_tready %b", point_accept, pt_tvalid, pt_tready));
      if (tile_retire !== (pt_tvalid && pt_tready && pt_tlast))
        fail($sformatf("tile_retire %b with a transfer %b and pt_tlast %b", tile_retire, pt_tvalid && pt_tready,
                       pt_tlast));

      if (pt_tvalid && pt_tready) begin
        waiting_t entry;
        bit sat = 0;
        bit set = active_set;
        entry.l = normalize_pixel(pt_tdata[23:0], line_offset[set], line_recip[set], line_shift[set], sat);
        entry.s = normalize_pixel(pt_tdata[47:24], sample_offset[set], sample_recip[set], sample_shift[set], sat);
        entry.tag = pt_tdata[63:48];
        entry.set = set;
        entry.slot = current_slot;
        entry.norm_sat = sat;
        entry.accepted = cycle;
        if (point_accept && (accept_slot !== current_slot || accept_set !== active_set))
          fail($sformatf("point tag %0d accepted with slot %b set %b, expected slot %b set %b", entry.tag, accept_slot,
                         accept_set, current_slot, active_set));
        expected.push_back(entry);
        accepted++;
        held_by_set[set]++;
        saturated += sat;
        accept_seen = 1;
        retire_seen = pt_tlast;
      end

      if (admit_valid && admit_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("point tag %0d admitted, but no point is waiting", admit_tag));
        end else begin
          waiting_t entry = expected.pop_front();
          if (longint'(admit_s) != entry.s || longint'(admit_l) != entry.l || admit_tag !== entry.tag
              || admit_set !== entry.set || admit_slot !== entry.slot || admit_norm_sat !== entry.norm_sat)
            fail($sformatf("point tag %0d s %0d l %0d set %b slot %b sat %b, expected tag %0d s %0d l %0d set %b slot %b sat %b",
                           admit_tag, admit_s, admit_l, admit_set, admit_slot, admit_norm_sat, entry.tag, entry.s,
                           entry.l, entry.set, entry.slot, entry.norm_sat));
          last_latency = cycle - entry.accepted;
          held_by_set[entry.set]--;
        end
        admitted++;
        admit_seen = 1;
      end

      if (accepted - admitted > MOST_HELD)
        fail($sformatf("%0d points held in point_input", accepted - admitted));
      if (accepted - admitted > most_held)
        most_held = int'(accepted - admitted);
    end
    run_before = run;
  endtask

  always @(posedge clk)
    observe();

  function automatic pixel_t random_pixel(pixel_t offset);
    case ($urandom_range(0, 9))
      0: return 24'h000000;
      1: return 24'hffffff;
      2: return 24'($urandom);
      3: return pixel_t'(offset + $urandom_range(0, 8) - 4);
      default: return pixel_t'(offset + $urandom_range(0, 200000) - 100000);
    endcase
  endfunction

  // constants as software sets them for a scale of 4,000 to 60,000 pixels, or any values at all
  task automatic random_constants(bit set);
    for (int axis = 0; axis < 2; axis++) begin
      pixel_t offset;
      logic [15:0] recip;
      logic [4:0] shift;
      if ($urandom_range(0, 3) == 0) begin
        offset = 24'($urandom);
        recip = 16'($urandom);
        shift = 5'($urandom);
      end else begin
        longint scale = $urandom_range(4000, 60000);
        longint value;
        shift = 5'($urandom_range(12, 20));
        value = ((longint'(1) << (shift + 12)) + scale / 2) / scale;
        recip = (value > 65535) ? 16'hffff : 16'(value);
        offset = pixel_t'($urandom_range(0, 1000000));
      end
      if (axis == 0) begin
        line_offset[set] = offset;
        line_recip[set] = recip;
        line_shift[set] = shift;
      end else begin
        sample_offset[set] = offset;
        sample_recip[set] = recip;
        sample_shift[set] = shift;
      end
    end
  endtask

  task automatic new_point(bit last);
    bit set = active_set;
    pt_tvalid = 1;
    pt_tdata = {next_tag, random_pixel(sample_offset[set]), random_pixel(line_offset[set])};
    pt_tlast = last;
    next_tag++;
  endtask

  // drivers, at every falling edge, after the monitor has seen the rising edge
  task automatic drive(bit new_points);
    if (accept_seen)
      pt_tvalid = 0;
    if (!pt_tvalid && new_points && $urandom_range(0, 3) != 0)
      new_point($urandom_range(0, 11) == 0);

    // points wait for the next tile after the last point of a tile
    if (retire_seen) begin
      tile_current = 0;
      tile_gap = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 20);
    end
    if (!tile_current) begin
      if (tile_gap > 0) begin
        tile_gap--;
      end else begin
        tile_current = 1;
        current_slot = !current_slot;
        if ($urandom_range(0, 3) == 0 && held_by_set[!active_set] == 0) begin
          current_set = !active_set;
          random_constants(current_set);
          set_switch = $urandom_range(0, 8);
        end else begin
          current_set = active_set;
        end
      end
    end

    // software switches to the set of the new tile
    if (tile_current && current_set != active_set) begin
      if (set_switch > 0)
        set_switch--;
      else
        active_set = current_set;
    end

    if ($urandom_range(0, 199) == 0)
      run = !run;
    else if (!run && $urandom_range(0, 7) == 0)
      run = 1;

    if (stall > 0) begin
      stall--;
      admit_ready = 0;
    end else if ($urandom_range(0, 299) == 0) begin
      stall = $urandom_range(50, 400);
      admit_ready = 0;
    end else begin
      admit_ready = $urandom_range(0, 9) < 7;
    end
  endtask

  task automatic measure_latency(output longint latency, input bit last);
    longint start;
    admit_ready = 1;
    start = cycle;
    while (expected.size() != 0 && cycle - start < 100)
      @(negedge clk);
    repeat (6) @(negedge clk);

    new_point(last);
    start = cycle;
    do begin
      @(negedge clk);
      if (accept_seen)
        pt_tvalid = 0;
      if (retire_seen)
        tile_current = 0;
    end while (!accept_seen && cycle - start < 100);
    if (!accept_seen) begin
      pt_tvalid = 0;
      fail("point not accepted within 100 cycles on an idle port");
      latency = -1;
      return;
    end
    start = cycle;
    while (!admit_seen && cycle - start < 100)
      @(negedge clk);
    latency = admit_seen ? last_latency : -1;
    if (latency < 0)
      fail($sformatf("no point admitted within 100 cycles of its acceptance"));
  endtask

  initial begin
    int expect_latency;
    longint latency;
    longint first_latency;
    longint begin_cycle;

    cycle = 0;
    accepted = 0;
    admitted = 0;
    held_by_set[0] = 0;
    held_by_set[1] = 0;
    most_held = 0;
    saturated = 0;
    failures = 0;
    next_tag = 16'd0;
    stall = 0;
    run_before = 0;
    tile_gap = 0;
    set_switch = 0;
    rst_n = 0;
    pt_tvalid = 0;
    pt_tdata = '0;
    pt_tlast = 0;
    run = 0;
    active_set = 0;
    tile_current = 0;
    current_slot = 1;
    current_set = 0;
    admit_ready = 0;
    random_constants(0);
    random_constants(1);
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    run = 1;

    // random traffic
    begin_cycle = cycle;
    while (accepted < POINTS && cycle - begin_cycle < 40 * POINTS) begin
      drive(1);
      @(negedge clk);
    end
    while ((expected.size() != 0 || pt_tvalid) && cycle - begin_cycle < 40 * POINTS) begin
      drive(0);
      @(negedge clk);
    end
    if (accepted < POINTS)
      fail($sformatf("only %0d of %0d points accepted", accepted, POINTS));
    if (expected.size() != 0)
      fail($sformatf("%0d points never admitted", expected.size()));
    $display("%0d points accepted and %0d admitted, %0d saturated, at most %0d held", accepted, admitted,
             saturated, most_held);

    // latency with admit_ready high and nothing in flight
    run = 1;
    if (!tile_current) begin
      tile_current = 1;
      current_slot = !current_slot;
      current_set = active_set;
    end
    active_set = current_set;
    first_latency = -1;
    for (int n = 0; n < LATENCY_SAMPLES; n++) begin
      measure_latency(latency, n % 8 == 7);

      // the last point of a tile, then a tile of the other set
      if (n % 8 == 7) begin
        active_set = !active_set;
        random_constants(active_set);
        tile_current = 1;
        current_slot = !current_slot;
        current_set = active_set;
      end
      if (n == 0)
        first_latency = latency;
      else if (latency != first_latency)
        fail($sformatf("latency %0d cycles, the first point %0d", latency, first_latency));
    end
    $display("point_input latency %0d cycles", first_latency);
    if ($value$plusargs("expect_latency=%d", expect_latency) && first_latency != expect_latency)
      fail($sformatf("latency %0d cycles, expected %0d", first_latency, expect_latency));

    if (failures == 0)
      $display("POINT INPUT PASS");
    else
      $display("POINT INPUT FAIL: %0d failures", failures);
    $finish;
  end
endmodule
