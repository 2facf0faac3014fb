// Properties of the evaluator's division hand-off, proved from reset under any inputs

module evaluator_checks (
  input logic clk,
  input logic rst_n,
  input logic issue_last,
  input logic set_q,
  input logic drain_set_q,
  input logic division_start,
  input logic div_valid
);
  localparam int JOB_CYCLES = 80 / rawang_pkg::LANES;

  logic started = 1'b0;
  logic flipped_q;
  logic [6:0] since_division;

  // start from reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // drain_set_q with its output inverted, hold path included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flipped_q <= 1'b0;
    end else begin
      flipped_q <= issue_last ? set_q : !flipped_q;
    end
  end

  // cycles since the last pair of quotients, held at 127
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_division <= 7'd127;
    end else if (div_valid) begin
      since_division <= '0;
    end else if (since_division != 7'd127) begin
      since_division <= since_division + 7'd1;
    end
  end

  // The dividers take their exponents only at division_start, which comes an even number of cycles after
  // drain_set_q is loaded, so the inverted register selects the same set there.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && division_start) begin
      drain_set: assert (!flipped_q == drain_set_q);
    end
    if (rst_n && div_valid) begin
      division_spacing: assert (since_division >= 7'(JOB_CYCLES - 1));
    end
  end
endmodule

bind evaluator evaluator_checks u_evaluator_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .issue_last     (issue_last),
  .set_q          (set_q),
  .drain_set_q    (drain_set_q),
  .division_start (division_start),
  .div_valid      (div_valid)
);
