// Ratio divider
//
// The divider gives q = sign * min(floor(|N| 2^(22 + en - ed) / |D|), 2^23 - 1) for a numerator and a
// denominator accumulator. Both magnitudes are normalized to a leading one in bit 41, a restoring
// division retires two bits of F = floor(Nn 2^23 / Dn) a cycle for twelve cycles, and F is then shifted
// right by 23 - t, where t = 22 + en - ed - zN + zD. A division takes 16 cycles from start to done in
// every case, a zero denominator included. At two lanes the numerator arrives before the denominator.
import rawang_pkg::*;

module ratio_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic numerator_load,
  input  acc_t numerator,
  input  logic start,
  input  acc_t denominator,
  input  exp_t numerator_exp,
  input  exp_t denominator_exp,
  output logic done,
  output quot_t quotient,
  output logic saturated
);

  localparam logic [3:0] STEP_NORMALIZE = 4'd1;
  localparam logic [3:0] STEP_OUTPUT = 4'd14;
  localparam logic [23:0] LIMIT = 24'h7FFFFF;

  logic gated_clk;
  logic busy_q;
  logic [3:0] step_q;

  logic numerator_negative_q;
  logic denominator_negative_q;
  logic [41:0] numerator_magnitude_q;
  logic [41:0] denominator_magnitude_q;
  logic signed [6:0] exp_difference_q;
  logic [5:0] numerator_zeros_q;
  logic [5:0] denominator_zeros_q;
  logic denominator_zero_q;
  logic signed [8:0] scale;
  logic scale_over_q;
  logic [6:0] shift_q;
  logic [42:0] remainder_q;
  logic [41:0] divisor_q;
  logic [23:0] fraction_q;

  logic [42:0] first_difference;
  logic [41:0] first_remainder;
  logic [42:0] second_difference;
  logic [41:0] second_remainder;
  logic [23:0] scaled;
  logic [23:0] magnitude;
  logic limit;

  // position of the leading one, counted from bit 41
  function automatic logic [5:0] leading_zeros(input logic [41:0] value);
    logic [63:0] window;
    logic [31:0] window_32;
    logic [15:0] window_16;
    logic [7:0] window_8;
    /* verilator lint_off UNUSEDSIGNAL */
    // a nonzero value needs no look at the last bit
    logic [3:0] window_4;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0] count;
    window = {value, 22'd0};
    count[5] = (window[63:32] == 32'd0);
    window_32 = count[5] ? window[31:0] : window[63:32];
    count[4] = (window_32[31:16] == 16'd0);
    window_16 = count[4] ? window_32[15:0] : window_32[31:16];
    count[3] = (window_16[15:8] == 8'd0);
    window_8 = count[3] ? window_16[7:0] : window_16[15:8];
    count[2] = (window_8[7:4] == 4'd0);
    window_4 = count[2] ? window_8[3:0] : window_8[7:4];
    count[1] = (window_4[3:2] == 2'd0);
    count[0] = count[1] ? !window_4[1] : !window_4[3];
    return count;
  endfunction

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(numerator_load || start || busy_q),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
      done <= 1'b0;
    end else begin
      done <= busy_q && step_q == STEP_OUTPUT;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
        if (step_q == STEP_OUTPUT) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // operands
  always_ff @(posedge gated_clk) begin
    if (numerator_load) begin
      numerator_negative_q <= numerator[41];
      numerator_magnitude_q <= numerator[41] ? 42'(-numerator) : 42'(numerator);
    end
    if (start) begin
      denominator_negative_q <= denominator[41];
      denominator_magnitude_q <= denominator[41] ? 42'(-denominator) : 42'(denominator);
      exp_difference_q <= 7'(numerator_exp) - 7'(denominator_exp);
    end
  end

  // leading zeros, then normalized operands and scale
  assign scale = 9'sd22 + 9'(exp_difference_q) - 9'(numerator_zeros_q) + 9'(denominator_zeros_q);

  always_ff @(posedge gated_clk) begin
    numerator_zeros_q <= leading_zeros(numerator_magnitude_q);
    denominator_zeros_q <= leading_zeros(denominator_magnitude_q);
    denominator_zero_q <= (denominator_magnitude_q == '0);
    divisor_q <= denominator_magnitude_q << denominator_zeros_q;
    scale_over_q <= (scale > 9'sd23) && (numerator_magnitude_q != '0);
    shift_q <= 7'(9'sd23 - scale);
  end

  // two restoring steps a cycle
  // The remainder stays below twice the divisor, so 43 bits hold each difference.
  assign first_difference = remainder_q - {1'b0, divisor_q};
  assign first_remainder = first_difference[42] ? remainder_q[41:0] : first_difference[41:0];
  assign second_difference = {first_remainder, 1'b0} - {1'b0, divisor_q};
  assign second_remainder = second_difference[42] ? {first_remainder[40:0], 1'b0} : second_difference[41:0];

  always_ff @(posedge gated_clk) begin
    if (step_q == STEP_NORMALIZE) begin
      remainder_q <= {1'b0, numerator_magnitude_q << numerator_zeros_q};
    end else begin
      remainder_q <= {second_remainder, 1'b0};
    end
    fraction_q <= {fraction_q[21:0], !first_difference[42], !second_difference[42]};
  end

  // place, saturate and sign the quotient
  // A negative scale shifts F right by 24 or more, which gives the quotient 0. A zero numerator leaves F at 0,
  // so its scale is ignored.
  assign scaled = fraction_q >> shift_q;
  assign limit = denominator_zero_q || scale_over_q || scaled[23];
  assign magnitude = limit ? LIMIT : scaled;

  always_ff @(posedge gated_clk) begin
    if (busy_q && step_q == STEP_OUTPUT) begin
      quotient <= (numerator_negative_q ^ denominator_negative_q) ? -magnitude : magnitude;
      saturated <= limit;
    end
  end

endmodule
