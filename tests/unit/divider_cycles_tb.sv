`timescale 1ns/1ps
// Fixed cycle count and quotients of ratio_divider, zero denominators included
module divider_cycles_tb;
  import rawang_pkg::*;
  import rpc_model_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_mode;
  logic numerator_load;
  acc_t numerator;
  logic start;
  acc_t denominator;
  exp_t numerator_exp;
  exp_t denominator_exp;
  logic done;
  quot_t quotient;
  logic saturated;

  ratio_divider u_divider (.*);

  int failures;
  int first_count;
  int zero_count;
  longint cycle;

  initial begin
    clk = 0;
    forever #4.1665 clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // the numerator is loaded a cycle ahead and held through the start
  task automatic divide_once(longint n, longint d, int en, int ed, output int cycles);
    bit flag = 0;
    longint expected = divide(n, d, en, ed, flag);
    longint start_cycle;
    @(negedge clk);
    numerator_load = 1;
    numerator = acc_t'(n);
    numerator_exp = exp_t'(en);
    denominator_exp = exp_t'(ed);
    @(negedge clk);
    start = 1;
    denominator = acc_t'(d);
    @(posedge clk);
    start_cycle = cycle;
    @(negedge clk);
    numerator_load = 0;
    start = 0;
    do
      @(posedge clk);
    while (!done && cycle - start_cycle < 100);
    cycles = int'(cycle - start_cycle);
    if (!done) begin
      failures++;
      $display("FAIL no done within 100 cycles for %0d / %0d", n, d);
      return;
    end
    if (longint'(quotient) != expected || saturated !== flag) begin
      failures++;
      $display("FAIL %0d / %0d exponents %0d %0d: %0d saturated %b, expected %0d saturated %b", n, d, en, ed,
               quotient, saturated, expected, flag);
    end
  endtask

  task automatic check(longint n, longint d, int en, int ed);
    int cycles;
    divide_once(n, d, en, ed, cycles);
    if (first_count < 0)
      first_count = cycles;
    if (d == 0)
      zero_count = cycles;
    if (cycles != first_count) begin
      failures++;
      $display("FAIL %0d / %0d took %0d cycles, the first division %0d", n, d, cycles, first_count);
    end
  endtask

  function automatic longint random_acc();
    longint value = longint'({$urandom, $urandom});
    return value >>> ($urandom_range(22, 60));
  endfunction

  initial begin
    longint big = (longint'(1) <<< 41) - 1;
    failures = 0;
    first_count = -1;
    zero_count = -1;
    cycle = 0;
    rst_n = 0;
    scan_mode = 0;
    numerator_load = 0;
    numerator = '0;
    start = 0;
    denominator = '0;
    numerator_exp = '0;
    denominator_exp = '0;
    repeat (4) @(posedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);

    check(longint'(1) <<< 32, longint'(1) <<< 33, 0, 1);
    check(12345, 0, 0, 0);
    check(-12345, 0, 3, -2);
    check(0, 0, 0, 0);
    check(0, -77, 0, 0);
    check(big, 1, 31, -32);
    check(-big - 1, 1, 31, -32);
    check(big, 1, -32, 31);
    check(1, big, 0, 0);
    check(-1, 3, 0, 0);
    check((longint'(1) <<< 23) - 1, longint'(1) <<< 22, 0, 0);
    check(longint'(1) <<< 23, longint'(1) <<< 22, 0, 0);
    check(-(longint'(1) <<< 23), longint'(1) <<< 22, 0, 0);
    for (int n = 0; n < 300; n++)
      check(random_acc(), (n % 25 == 0) ? 0 : random_acc(), $urandom_range(0, 63) - 32, $urandom_range(0, 63) - 32);
    for (int n = 0; n < 300; n++)
      check(random_acc(), random_acc(), $urandom_range(0, 6) - 3, $urandom_range(0, 6) - 3);

    $display("divider takes %0d cycles, %0d at a zero denominator, one division every %0d cycles needed",
             first_count, zero_count, JOB_CYCLES);
    if (first_count > JOB_CYCLES) begin
      failures++;
      $display("FAIL the divider takes longer than a job");
    end
    if (failures == 0)
      $display("DIVIDER CYCLES PASS");
    else
      $error("DIVIDER CYCLES FAIL: %0d", failures);
    $finish;
  end
endmodule
