// Coefficient memory
//
// Macro 0 holds the latitude polynomials and macro 1 the longitude polynomials. Word {set, term} carries
// the numerator mantissa in bits 17:0 and the denominator mantissa in bits 35:18, and the evaluator reads
// both macros in every cycle of a job. A configuration request is registered and then takes the macro
// ports for one cycle (port_busy), in which the evaluator issues no read. Writes are half-word writes
// under the bit mask, and a read answers from the capture register two cycles after its access. The
// low-power version enables macro m for reads only in pass m, and its capture registers load only in a
// cycle after their macro was enabled, since the macro output holds otherwise.
import rawang_pkg::*;

module coeff_memory (
  input  logic clk,
  input  logic rst_n,
`ifdef RAWANG_LP
  input  logic scan_mode,
`endif
  // evaluator reads
  input  logic read_enable,
`ifdef RAWANG_LP
  input  logic read_pass,
`endif
  input  logic read_set,
  input  logic [4:0] read_term,
  output logic port_busy,
  output logic [35:0] latitude_word,
  output logic [35:0] longitude_word,
  // configuration access
  input  logic coef_req,
  input  logic coef_write,
  input  logic [1:0] coef_poly,
  input  logic coef_set,
  input  logic [4:0] coef_term,
  input  mant_t coef_wdata,
  output logic coef_done,
  output mant_t coef_rdata
);

  localparam logic [63:0] LOW_HALF = {46'd0, 18'h3FFFF};
  localparam logic [63:0] HIGH_HALF = {28'd0, 18'h3FFFF, 18'd0};

  logic access_write_q;
  logic [1:0] access_poly_q;
  logic access_set_q;
  logic [4:0] access_term_q;
  mant_t access_data_q;
  logic fetch_q;
  logic [1:0] fetch_poly_q;
  logic [1:0] done_poly_q;

  logic [5:0] address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0] selected;
  logic [1:0] enable;
  logic [1:0] write_enable;
`ifdef RAWANG_LP
  logic access_clk;
  logic [1:0] enabled_q;
  logic [1:0] capture_clk;
`endif
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63:36 of the macro words hold no mantissa
  logic [63:0] latitude_data;
  logic [63:0] longitude_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The port select drives the macros' enable, write enable and address, so it takes the core reset at a
  // clock edge only. An asynchronous clear would move those pins at any moment and can write a wrong word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 1'b0;
    end else begin
      port_busy <= coef_req;
    end
  end

  // configuration access pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      fetch_q <= port_busy;
      coef_done <= fetch_q;
    end
  end

`ifdef RAWANG_LP
  // clock gate: access registers
  clock_gate u_access_gate (
    .clk(clk),
    .enable(coef_req),
    .test_enable(scan_mode),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q <= coef_write;
    access_poly_q <= coef_poly;
    access_set_q <= coef_set;
    access_term_q <= coef_term;
    access_data_q <= coef_wdata;
  end

  always_ff @(posedge clk) begin
    fetch_poly_q <= access_poly_q;
    done_poly_q <= fetch_poly_q;
  end
`else
  always_ff @(posedge clk) begin
    if (coef_req) begin
      access_write_q <= coef_write;
      access_poly_q <= coef_poly;
      access_set_q <= coef_set;
      access_term_q <= coef_term;
      access_data_q <= coef_wdata;
    end
    fetch_poly_q <= access_poly_q;
    done_poly_q <= fetch_poly_q;
  end
`endif

  // macro ports
  assign address = port_busy ? {access_set_q, access_term_q} : {read_set, read_term};
  assign write_data = {28'd0, access_data_q, access_data_q};
  assign write_mask = access_poly_q[0] ? HIGH_HALF : LOW_HALF;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign selected[m] = port_busy && (access_poly_q[1] == 1'(m));
`ifdef RAWANG_LP
    assign enable[m] = (read_enable && (read_pass == 1'(m))) || selected[m];
`else
    assign enable[m] = read_enable || selected[m];
`endif
    assign write_enable[m] = selected[m] && access_write_q;
  end

  sram_64x64 u_coef_0 (
    .clk(clk),
    .enable(enable[0]),
    .write_enable(write_enable[0]),
    .read_enable(!write_enable[0]),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(latitude_data)
  );

  sram_64x64 u_coef_1 (
    .clk(clk),
    .enable(enable[1]),
    .write_enable(write_enable[1]),
    .read_enable(!write_enable[1]),
    .address(address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(longitude_data)
  );

  // capture registers at the macro pins
`ifdef RAWANG_LP
  // macro enables of the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= '0;
    end else begin
      enabled_q <= enable;
    end
  end

  // clock gate: capture of each macro
  for (genvar m = 0; m < 2; m++) begin : g_capture_gate
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(enabled_q[m]),
      .test_enable(scan_mode),
      .gated_clk(capture_clk[m])
    );
  end

  always_ff @(posedge capture_clk[0]) begin
    latitude_word <= latitude_data[35:0];
  end

  always_ff @(posedge capture_clk[1]) begin
    longitude_word <= longitude_data[35:0];
  end
`else
  always_ff @(posedge clk) begin
    latitude_word <= latitude_data[35:0];
    longitude_word <= longitude_data[35:0];
  end
`endif

  // configuration read data
  always_comb begin
    case (done_poly_q)
      POLY_LAT_NUM: coef_rdata = latitude_word[17:0];
      POLY_LAT_DEN: coef_rdata = latitude_word[35:18];
      POLY_LON_NUM: coef_rdata = longitude_word[17:0];
      POLY_LON_DEN: coef_rdata = longitude_word[35:18];
    endcase
  end

endmodule
