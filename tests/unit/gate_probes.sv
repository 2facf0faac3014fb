// Clock gate of the monomial generator, bound into the generator for the testbench's runs on RTL alone

module monomial_gate_probe (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic start,
  input logic term_valid,
  input logic gated_clk
);
  int failures = 0;
  bit armed = 0;
  bit work = 0;
  bit scan = 0;
  bit term_before = 0;
  longint cycles = 0;
  longint work_cycles = 0;
  longint scan_cycles = 0;
  longint gated_edges = 0;
  longint edges_seen = 0;
  longint open_cycles = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20)
      $display("PROBE FAIL at cycle %0d: %s", rawang_tb.cycle, text);
  endfunction

  always @(posedge gated_clk)
    gated_edges++;

  // The inputs come from registers, so they are sampled settled at mid-cycle. A gated edge since the last sample
  // closed the cycle sampled then. Checks start after a clk edge in reset, before which the registers are random.
  // The testbench raises scan_mode for three cycles inside its first reset, and scan_mode holds every gate open, so
  // those cycles are counted apart.
  always @(negedge clk) begin
    if (armed && !scan && gated_edges != edges_seen) begin
      open_cycles++;
      if (!work)
        fail("monomial generator clock gate open with no job start, issued term or product stage");
    end
    edges_seen = gated_edges;
    armed = armed || rst_n === 1'b0;

    // the work of this cycle
    work = start === 1'b1 || term_valid === 1'b1 || term_before;
    scan = scan_mode !== 1'b0;
    term_before = term_valid === 1'b1;
    if (armed && scan)
      scan_cycles++;
    if (armed && !scan) begin
      cycles++;
      if (work)
        work_cycles++;
    end
  end

  final begin
    if (open_cycles == 0)
      fail("monomial generator clock gate never opened with scan_mode low");
    $display("probes: monomial generator gate open %0d of %0d functional cycles, %0d with work, %0d in scan mode",
             open_cycles, cycles, work_cycles, scan_cycles);
    if (failures == 0)
      $display("GATE PROBES PASS");
    else
      $display("GATE PROBES FAIL: %0d", failures);
  end
endmodule

bind monomial_generator monomial_gate_probe u_monomial_gate_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_mode  (scan_mode),
  .start      (start),
  .term_valid (term_valid),
  .gated_clk  (u_clock_gate.gated_clk)
);
