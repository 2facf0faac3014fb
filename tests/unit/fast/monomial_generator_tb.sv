`timescale 1ns/1ps
// monomial_generator against the reference model
module monomial_generator_tb;
  import rawang_pkg::*;
  import rpc_model_pkg::*;

  localparam int JOBS = 6000;
  localparam int PASSES = 2;
  localparam int LATENCY = 2;

  // The model leaves term 0 at zero, because it loads the constant straight into the sum. The generator
  // gives the term's value itself, 1.0.
  localparam longint ONE = 65536;

  logic clk;
  logic rst_n;
  logic scan_mode;
  logic start;
  norm_t sample;
  norm_t line;
  norm_t height;
  logic term_valid;
  logic [4:0] term;
  mono_t monomial;

  monomial_generator u_generator (.*);

  // terms presented in the last cycles, index 0 the newest
  bit presented_valid [LATENCY+1];
  int presented_term [LATENCY+1];
  int presented_job [LATENCY+1];
  longint presented_value [LATENCY+1];

  longint job_monomials [20];
  norm_t job_s;
  norm_t job_l;
  norm_t job_h;
  int job_number;
  int failures;
  longint checked;
  int chained;
  int bubbles;

  initial begin
    clk = 0;
    forever #3.333 clk = ~clk;
  end

  function automatic norm_t random_norm();
    case ($urandom_range(0, 11))
      0: return norm_t'(-131072);
      1: return norm_t'(131071);
      2: return norm_t'(-131072 + $urandom_range(0, 255));
      3: return norm_t'(131071 - $urandom_range(0, 255));
      4: return norm_t'($urandom_range(0, 16) - 8);
      5: return $urandom_range(0, 1) ? norm_t'(65536) : norm_t'(-65536);
      default: return norm_t'($urandom);
    endcase
  endfunction

  // one cycle, entered and left at the falling edge
  task automatic step(bit start_in, norm_t s, norm_t l, norm_t h, bit valid_in, int term_in);
    for (int k = LATENCY; k > 0; k--) begin
      presented_valid[k] = presented_valid[k-1];
      presented_term[k] = presented_term[k-1];
      presented_job[k] = presented_job[k-1];
      presented_value[k] = presented_value[k-1];
    end

    if (presented_valid[LATENCY]) begin
      checked++;
      if (longint'(monomial) != presented_value[LATENCY]) begin
        failures++;
        if (failures <= 20)
          $display("FAIL job %0d term %0d: monomial %0d, expected %0d", presented_job[LATENCY],
                   presented_term[LATENCY], monomial, presented_value[LATENCY]);
      end
    end

    start = start_in;
    sample = s;
    line = l;
    height = h;
    term_valid = valid_in;
    term = 5'(term_in);
    presented_valid[0] = valid_in;
    presented_term[0] = term_in;
    presented_job[0] = job_number;
    presented_value[0] = job_monomials[term_in % 20];

    // the last term of a job still uses the old values when the next job starts with it
    if (start_in) begin
      job_number++;
      monomials(longint'(s), longint'(l), longint'(h), job_monomials);
      job_monomials[0] = ONE;
    end
    @(negedge clk);
  endtask

  task automatic idle(int term_in);
    step(0, norm_t'($urandom), norm_t'($urandom), norm_t'($urandom), 0, term_in);
  endtask

  // configuration bubbles hold the term with term_valid low
  task automatic bubble(int term_in);
    int length = ($urandom_range(0, 15) == 0) ? $urandom_range(1, 12) : $urandom_range(1, 3);
    bubbles++;
    repeat (length)
      idle(term_in);
  endtask

  initial begin
    bit chain;
    failures = 0;
    checked = 0;
    chained = 0;
    bubbles = 0;
    job_number = -1;
    for (int k = 0; k <= LATENCY; k++)
      presented_valid[k] = 0;
    for (int k = 0; k < 20; k++)
      job_monomials[k] = 0;
    rst_n = 0;
    scan_mode = 0;
    start = 0;
    sample = '0;
    line = '0;
    height = '0;
    term_valid = 0;
    term = '0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) idle(0);

    // first job starts alone
    job_s = random_norm();
    job_l = random_norm();
    job_h = random_norm();
    step(1, job_s, job_l, job_h, 0, 0);

    for (int job = 0; job < JOBS; job++) begin
      job_s = random_norm();
      job_l = random_norm();
      job_h = random_norm();
      chain = job + 1 < JOBS && $urandom_range(0, 9) < 6;
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int k = 0; k < TERMS; k++) begin
          if ($urandom_range(0, 7) == 0)
            bubble(k);
          if (chain && pass == PASSES - 1 && k == TERMS - 1) begin
            chained++;
            step(1, job_s, job_l, job_h, 1, k);
          end else begin
            step(0, norm_t'($urandom), norm_t'($urandom), norm_t'($urandom), 1, k);
          end
        end
      end

      // next job after a pause
      if (!chain && job + 1 < JOBS) begin
        repeat ($urandom_range(0, 5))
          idle(0);
        step(1, job_s, job_l, job_h, 0, 0);
      end
    end
    repeat (LATENCY + 1) idle(0);

    $display("%0d monomials checked over %0d jobs, %0d started back to back, %0d bubbles", checked, JOBS, chained,
             bubbles);
    if (failures == 0 && checked == longint'(JOBS) * PASSES * TERMS)
      $display("MONOMIAL GENERATOR PASS");
    else
      $display("MONOMIAL GENERATOR FAIL: %0d of %0d monomials wrong", failures, checked);
    $finish;
  end
endmodule
