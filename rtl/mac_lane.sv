// MAC lane
//
// The lane sums coefficient times monomial over the terms of one polynomial, exactly in 42 bits. The
// 18 x 20 product is registered in the first cycle and added to the accumulator in the second. The first
// term of a polynomial is the constant, whose mantissa is loaded as c0 << 16 instead of being multiplied.
// Slots without a valid term leave the accumulator alone.
import rawang_pkg::*;

module mac_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic slot_valid,
  input  logic slot_first,
  input  mant_t coefficient,
  input  mono_t monomial,
  output acc_t accumulator
);

  logic gated_clk;
  logic product_valid_q;
  logic product_first_q;
  logic signed [37:0] product_q;
  acc_t base;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(slot_valid || product_valid_q),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= slot_valid;
    end
  end

  // product, or the constant term aligned to 16 fraction bits
  always_ff @(posedge gated_clk) begin
    product_first_q <= slot_first;
    if (slot_first) begin
      product_q <= 38'(coefficient) <<< 16;
    end else begin
      product_q <= 38'(coefficient) * 38'(monomial);
    end
  end

  // accumulate
  assign base = product_first_q ? '0 : accumulator;

  always_ff @(posedge gated_clk) begin
    if (product_valid_q) begin
      accumulator <= base + 42'(product_q);
    end
  end

endmodule
