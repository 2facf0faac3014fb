// Probes inside the RTL, bound into the top-level testbench for its runs on RTL alone

// tile macro accesses, counted over the run
package tile_access_pkg;
  int reads = 0;
  int writes = 0;
  int read_writes = 0;
  int idle_enables = 0;
endpackage

// The block uses its 512x32 macros only for tiles, so this monitor is bound into that macro model. The pins come
// from registers, so they are sampled settled at mid-cycle.
module tile_access_monitor (
  input logic clk,
  input logic enable,
  input logic write_enable,
  input logic read_enable
);
  always @(negedge clk) begin
    if (enable !== 1'b0) begin
      if (write_enable !== 1'b0 && read_enable !== 1'b0)
        tile_access_pkg::read_writes++;
      else if (write_enable !== 1'b0)
        tile_access_pkg::writes++;
      else if (read_enable !== 1'b0)
        tile_access_pkg::reads++;
      else
        tile_access_pkg::idle_enables++;
    end
  end
endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist tile_access_monitor u_tile_access_monitor (
  .clk          (A_CLK),
  .enable       (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN)
);

// Checks of every cycle, on the testbench's ports and inside the design
module bench_probes;
  localparam int HEADER_BEATS = 3;
  localparam int LAST_BEAT = 2050;

  int failures = 0;

  // tile access state
  int reads_counted = 0;
  int writes_counted = 0;
  int read_writes_counted = 0;
  int idle_counted = 0;
  int lookups_owed = 0;
  int points_open = 0;
  int beat = 0;
  bit dropping = 0;
  bit [1:0] write_due = '0;
  longint lookups = 0;
  longint post_writes = 0;

  // context and queue state
  int most_in_flight = 0;
  int most_map_waiting = 0;
  int most_grid_queue = 0;
  longint fifo_full_cycles = 0;
  longint heights = 0;
  longint final_points = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("PROBE FAIL at cycle %0d: %s", rawang_tb.cycle, text);
  endfunction

  // A tile macro is enabled only for a lookup, which reads the four banks of one slot, or for a post write,
  // which writes the two banks of the row's parity in the load slot two cycles after the beat. Every accepted
  // point owes four lookups.
  function automatic void check_tile_access();
    int reads = tile_access_pkg::reads - reads_counted;
    int writes = tile_access_pkg::writes - writes_counted;
    int read_writes = tile_access_pkg::read_writes - read_writes_counted;
    int idle = tile_access_pkg::idle_enables - idle_counted;
    bit write_now = write_due[1];
    reads_counted = tile_access_pkg::reads;
    writes_counted = tile_access_pkg::writes;
    read_writes_counted = tile_access_pkg::read_writes;
    idle_counted = tile_access_pkg::idle_enables;
    write_due = {write_due[0], 1'b0};

    if (!rawang_tb.checking || !rawang_tb.rst_n) begin
      lookups_owed = 0;
      points_open = 0;
      beat = 0;
      dropping = 0;
      write_due = '0;
      return;
    end

    if (read_writes != 0)
      fail($sformatf("%0d tile macros read and written in one cycle", read_writes));
    if (idle != 0)
      fail($sformatf("%0d tile macros enabled with neither a read nor a write", idle));
    if (writes != (write_now ? 2 : 0))
      fail($sformatf("%0d tile macros written, expected %0d", writes, write_now ? 2 : 0));
    if (writes != 0)
      post_writes++;
    if (reads != 0 && reads != 4)
      fail($sformatf("%0d tile macros read in one cycle, expected 0 or 4", reads));
    if (reads != 0) begin
      lookups++;
      lookups_owed--;
      if (lookups_owed < 0) begin
        fail("tile macros read with no lookup owed to an accepted point");
        lookups_owed = 0;
      end
    end
    if (points_open == 0 && lookups_owed != 0) begin
      fail($sformatf("no point in flight, but %0d lookups owed", lookups_owed));
      lookups_owed = 0;
    end

    // port transfers of this edge
    if (rawang_tb.pt_tvalid && rawang_tb.pt_tready) begin
      points_open++;
      lookups_owed += 4;
    end
    if (rawang_tb.rs_tvalid && rawang_tb.rs_tready)
      points_open--;
    if (rawang_tb.tl_tvalid && rawang_tb.tl_tready) begin
      if (dropping) begin
        dropping = !rawang_tb.tl_tlast;
      end else begin
        if (beat >= HEADER_BEATS)
          write_due[0] = 1'b1;
        if (rawang_tb.tl_tlast || beat == LAST_BEAT) begin
          dropping = !rawang_tb.tl_tlast;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  endfunction

  always @(posedge rawang_tb.clk) begin
    check_tile_access();
  end

  // The map queue never holds a point when the next final point arrives, and no other division lands between a
  // context's quotients and its height.
  always @(posedge rawang_tb.clk) begin
    if (rawang_tb.dut.u_point_context.rst_n) begin
      if (rawang_tb.dut.u_point_context.map_push) begin
        final_points++;
        if (rawang_tb.dut.u_point_context.map_count != 3'd0)
          fail($sformatf("a final point joined %0d waiting in the map queue",
                         rawang_tb.dut.u_point_context.map_count));
      end
      if (rawang_tb.dut.u_point_context.height_valid) begin
        heights++;
        if (rawang_tb.dut.u_point_context.div_valid
            && rawang_tb.dut.u_point_context.div_ctx == rawang_tb.dut.u_point_context.height_ctx)
          fail("quotients and height of one context in the same cycle");
        if (rawang_tb.dut.u_point_context.div_lat
            !== rawang_tb.dut.u_point_context.context_lat[rawang_tb.dut.u_point_context.height_ctx])
          fail($sformatf("a division landed between the quotients of context %0d and its height",
                         rawang_tb.dut.u_point_context.height_ctx));
      end
      if (int'(rawang_tb.dut.u_point_context.in_flight) > most_in_flight)
        most_in_flight = int'(rawang_tb.dut.u_point_context.in_flight);
      if (int'(rawang_tb.dut.u_point_context.map_count) > most_map_waiting)
        most_map_waiting = int'(rawang_tb.dut.u_point_context.map_count);
      if (int'(rawang_tb.dut.u_grid_map.count_q) > most_grid_queue)
        most_grid_queue = int'(rawang_tb.dut.u_grid_map.count_q);
      if (rawang_tb.dut.u_result_output.entry_valid[7])
        fifo_full_cycles++;
    end
  end

  final begin
    $display("probes: %0d lookups, %0d post writes, %0d heights, %0d final points", lookups, post_writes, heights,
             final_points);
    $display("probes: at most %0d in flight, %0d in the grid queue and %0d in the map queue, FIFO full %0d cycles",
             most_in_flight, most_grid_queue, most_map_waiting, fifo_full_cycles);
    if (failures == 0)
      $display("PROBES PASS");
    else
      $display("PROBES FAIL: %0d", failures);
  end
endmodule

bind rawang_tb bench_probes u_bench_probes ();
