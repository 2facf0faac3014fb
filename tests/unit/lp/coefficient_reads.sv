// Evaluator reads of each coefficient macro, counted for every job
module coefficient_reads;
  localparam int TERMS = rawang_pkg::TERMS;

`ifdef RAWANG_LP
  // macro 0 in pass 0 and macro 1 in pass 1, one read a term
  localparam int EXPECTED [2][2] = '{'{TERMS, 0}, '{0, TERMS}};
`else
  localparam int EXPECTED [2][2] = '{'{TERMS, TERMS}, '{TERMS, TERMS}};
`endif

  bit in_job = 0;
  int terms = 0;
  int job_reads [2][2];
  longint total_reads [2][2];
  longint jobs = 0;
  longint stray_reads = 0;
  int failures = 0;

  wire reset_n = rawang_tb.dut.u_evaluator.rst_n;
  wire port_busy = rawang_tb.dut.u_evaluator.u_coeff_memory.port_busy;
  wire [1:0] enable = {rawang_tb.dut.u_evaluator.u_coeff_memory.u_coef_1.enable,
                       rawang_tb.dut.u_evaluator.u_coeff_memory.u_coef_0.enable};
  wire term_sent = rawang_tb.dut.u_evaluator.issue;
  wire job_end = rawang_tb.dut.u_evaluator.issue_last;
  wire job_start = rawang_tb.dut.u_evaluator.job_start;

  function automatic void fail(string text);
    failures++;
    if (failures <= 10)
      $display("COEFFICIENT READS FAIL at cycle %0d: %s", rawang_tb.cycle, text);
  endfunction

  function automatic void end_job();
    bit off_plan = 0;
    for (int macro = 0; macro < 2; macro++)
      for (int pass = 0; pass < 2; pass++) begin
        total_reads[macro][pass] += job_reads[macro][pass];
        if (job_reads[macro][pass] != EXPECTED[macro][pass])
          off_plan = 1;
      end
    if (off_plan)
      fail($sformatf("job %0d read macro 0 %0d + %0d and macro 1 %0d + %0d times in passes 0 + 1, expected %0d + %0d and %0d + %0d",
                     jobs, job_reads[0][0], job_reads[0][1], job_reads[1][0], job_reads[1][1],
                     EXPECTED[0][0], EXPECTED[0][1], EXPECTED[1][0], EXPECTED[1][1]));
    jobs++;
  endfunction

  // The enables come from registers, so they are sampled settled at mid-cycle. A job runs from the cycle after
  // its start to its last term of pass 1, and its first TERMS terms are pass 0.
  always @(negedge rawang_tb.clk) begin
    if (reset_n !== 1'b1) begin
      in_job = 0;
    end else begin
      for (int macro = 0; macro < 2; macro++)
        if (enable[macro] !== 1'b0 && port_busy !== 1'b1) begin
          if (in_job)
            job_reads[macro][terms >= TERMS ? 1 : 0]++;
          else
            stray_reads++;
        end
      if (in_job && term_sent === 1'b1)
        terms++;
      if (in_job && job_end === 1'b1) begin
        end_job();
        in_job = 0;
      end
      if (job_start === 1'b1) begin
        in_job = 1;
        terms = 0;
        job_reads = '{'{0, 0}, '{0, 0}};
      end
    end
  end

  final begin
    if (stray_reads != 0)
      fail($sformatf("%0d macro reads outside a job and outside a configuration access", stray_reads));
    $display("coefficient reads: %0d jobs, macro 0 %0d + %0d, macro 1 %0d + %0d in passes 0 + 1, %0d + %0d a job",
             jobs, total_reads[0][0], total_reads[0][1], total_reads[1][0], total_reads[1][1],
             jobs == 0 ? 0 : (total_reads[0][0] + total_reads[0][1]) / jobs,
             jobs == 0 ? 0 : (total_reads[1][0] + total_reads[1][1]) / jobs);
    if (jobs == 0)
      fail("no job ran");
    if (failures == 0)
      $display("COEFFICIENT READS PASS");
    else
      $display("COEFFICIENT READS FAIL: %0d", failures);
  end
endmodule
