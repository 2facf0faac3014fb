// Monomial generator
//
// The generator holds the normalized sample, line and height of a job and gives the monomial of the term
// presented two cycles earlier, in the RPC00B order with every product truncated to 16 fraction bits.
// The square multiplier forms terms 4 to 9 and keeps s l, s^2, l^2 and h^2, from which the cube
// multiplier forms terms 10 to 19. Both products are registered in the first cycle, and the second
// truncates them and picks the term. Term 0 gives 1.0, which the lanes do not multiply. The fast grade
// registers each product as two partial products, its right operand split at bit 10, and adds them in the
// second cycle.
import rawang_pkg::*;

module monomial_generator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic start,
  input  norm_t sample,
  input  norm_t line,
  input  norm_t height,
  input  logic term_valid,
  input  logic [4:0] term,
  output mono_t monomial
);

  localparam mono_t ONE = 20'sh10000;

  logic gated_clk;
  logic product_valid_q;
  logic [4:0] product_term_q;
  norm_t sample_q;
  norm_t line_q;
  norm_t height_q;
  mono_t sample_line_q;
  mono_t sample_square_q;
  mono_t line_square_q;
  mono_t height_square_q;

  norm_t square_left;
  norm_t square_right;
  mono_t cube_left;
  norm_t cube_right;
`ifdef RAWANG_FAST
  logic signed [27:0] square_low_q;
  logic signed [25:0] square_high_q;
  logic signed [29:0] cube_low_q;
  logic signed [27:0] cube_high_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // the fraction bits below 2^-16 are dropped, and a cube always fits 20 bits
  logic signed [35:0] square_sum;
  logic signed [37:0] cube_sum;
  /* verilator lint_on UNUSEDSIGNAL */
`else
  /* verilator lint_off UNUSEDSIGNAL */
  // the fraction bits below 2^-16 are dropped, and a cube always fits 20 bits
  logic signed [35:0] square_product_q;
  logic signed [37:0] cube_product_q;
  /* verilator lint_on UNUSEDSIGNAL */
`endif
  mono_t square;
  mono_t cube;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || term_valid || product_valid_q),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= term_valid;
    end
  end

  // job operands
  always_ff @(posedge gated_clk) begin
    if (start) begin
      sample_q <= sample;
      line_q <= line;
      height_q <= height;
    end
  end

  // square operands
  always_comb begin
    case (term)
      5'd6, 5'd8: square_left = line_q;
      5'd9: square_left = height_q;
      default: square_left = sample_q;
    endcase
  end

  always_comb begin
    case (term)
      5'd4, 5'd8: square_right = line_q;
      5'd7: square_right = sample_q;
      default: square_right = height_q;
    endcase
  end

  // cube operands
  always_comb begin
    case (term)
      5'd10: cube_left = sample_line_q;
      5'd11, 5'd14, 5'd17: cube_left = sample_square_q;
      5'd12, 5'd15, 5'd18: cube_left = line_square_q;
      default: cube_left = height_square_q;
    endcase
  end

  always_comb begin
    case (term)
      5'd11, 5'd12, 5'd13: cube_right = sample_q;
      5'd14, 5'd15, 5'd16: cube_right = line_q;
      default: cube_right = height_q;
    endcase
  end

`ifdef RAWANG_FAST
  // partial products, low 10 bits of the right operand unsigned and the high 8 signed
  always_ff @(posedge gated_clk) begin
    product_term_q <= term;
    square_low_q <= 28'(square_left) * 28'($signed({1'b0, square_right[9:0]}));
    square_high_q <= 26'(square_left) * 26'($signed(square_right[17:10]));
    cube_low_q <= 30'(cube_left) * 30'($signed({1'b0, cube_right[9:0]}));
    cube_high_q <= 28'(cube_left) * 28'($signed(cube_right[17:10]));
  end

  // products, truncated to 16 fraction bits
  assign square_sum = (36'(square_high_q) <<< 10) + 36'(square_low_q);
  assign cube_sum = (38'(cube_high_q) <<< 10) + 38'(cube_low_q);
  assign square = square_sum[35:16];
  assign cube = cube_sum[35:16];
`else
  // products
  always_ff @(posedge gated_clk) begin
    product_term_q <= term;
    square_product_q <= 36'(square_left) * 36'(square_right);
    cube_product_q <= 38'(cube_left) * 38'(cube_right);
  end

  // truncated to 16 fraction bits
  assign square = square_product_q[35:16];
  assign cube = cube_product_q[35:16];
`endif

  // second-order terms kept for the cubes
  always_ff @(posedge gated_clk) begin
    if (product_valid_q && product_term_q == 5'd4) begin
      sample_line_q <= square;
    end
    if (product_valid_q && product_term_q == 5'd7) begin
      sample_square_q <= square;
    end
    if (product_valid_q && product_term_q == 5'd8) begin
      line_square_q <= square;
    end
    if (product_valid_q && product_term_q == 5'd9) begin
      height_square_q <= square;
    end
  end

  // monomial in term order
  always_ff @(posedge gated_clk) begin
    if (product_term_q >= 5'd10) begin
      monomial <= cube;
    end else if (product_term_q >= 5'd4) begin
      monomial <= square;
    end else begin
      case (product_term_q[1:0])
        2'd0: monomial <= ONE;
        2'd1: monomial <= 20'(sample_q);
        2'd2: monomial <= 20'(line_q);
        2'd3: monomial <= 20'(height_q);
      endcase
    end
  end

endmodule
