// Evaluator
//
// A job evaluates and divides the four RPC polynomials of one point. We issue the terms of the job's
// set in order, one a cycle, to both coefficient macros and to the monomial generator, and the lanes
// accumulate coefficient times monomial two cycles later. A configuration access to coefficient memory
// takes the macro ports for one cycle, in which we issue nothing and a valid bit carries the gap to the
// lanes, so the job ends a cycle later. When the last term has been accumulated both dividers start, and
// div_valid pulses when both quotients are ready. The low-power version reads only the latitude macro in
// pass 0 and only the longitude macro in pass 1, so lane 0 sums the numerators and lane 1 the
// denominators, and the latitude denominator waits in a register of its own for the division start.
import rawang_pkg::*;

module evaluator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  set_const_t [1:0] set_const,
  // job issue
  input  logic job_valid,
  output logic job_ready,
  input  ctx_t job_ctx,
  input  logic job_set,
  input  norm_t job_s,
  input  norm_t job_l,
  input  norm_t job_h,
  // quotients
  output logic div_valid,
  output ctx_t div_ctx,
  output quot_t div_lat,
  output quot_t div_lon,
  output logic div_range_sat,
  // coefficient port
  input  logic coef_req,
  input  logic coef_write,
  input  logic [1:0] coef_poly,
  input  logic coef_set,
  input  logic [4:0] coef_term,
  input  mant_t coef_wdata,
  output logic coef_done,
  output mant_t coef_rdata
);

  localparam logic [4:0] LAST_TERM = 5'(TERMS - 1);

  // issue stage
  logic active_q;
  logic [4:0] term_q;
  logic set_q;
  ctx_t ctx_q;
  logic port_busy;
  logic final_pass;
  logic issue;
  logic issue_end;
  logic issue_last;
  logic job_start;

  // fetch (macro output), slot (capture and monomial) and lane stages
  logic fetch_valid_q;
  logic fetch_first_q;
  logic fetch_end_q;
  logic slot_valid_q;
  logic slot_first_q;
  logic slot_end_q;
  logic product_end_q;
  logic sums_ready_q;

  // division
  logic drain_set_q;
  ctx_t drain_ctx_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the exponents are used here
  set_const_t drain_constants;
  /* verilator lint_on UNUSEDSIGNAL */
  logic numerator_load;
  logic division_start;
`ifdef RAWANG_LP
  logic issue_pass;
  logic lon_numerator_load;
`endif
  acc_t lat_numerator;
  acc_t lat_denominator;
  acc_t lon_numerator;
  acc_t lon_denominator;
  logic lat_done;
  logic lon_done;
  logic lat_saturated;
  logic lon_saturated;

  logic [35:0] latitude_word;
  logic [35:0] longitude_word;
  mono_t monomial;
  mant_t coefficient [LANES];
  acc_t accumulator [LANES];

  // job sequence
  assign issue = active_q && !port_busy;
  assign issue_end = issue && term_q == LAST_TERM;
  assign issue_last = issue_end && final_pass;
  assign job_ready = !active_q || issue_last;
  assign job_start = job_valid && job_ready;

  // The issue registers drive the coefficient macros' enable and address, so they take the core reset at a
  // clock edge only, as the port select does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      term_q <= '0;
      set_q <= 1'b0;
    end else begin
      if (job_start) begin
        active_q <= 1'b1;
        set_q <= job_set;
      end else if (issue_last) begin
        active_q <= 1'b0;
      end
      if (issue) begin
        term_q <= issue_end ? '0 : term_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_q <= '0;
      drain_set_q <= 1'b0;
      drain_ctx_q <= '0;
    end else begin
      if (job_start) begin
        ctx_q <= job_ctx;
      end
      if (issue_last) begin
        drain_set_q <= set_q;
        drain_ctx_q <= ctx_q;
      end
    end
  end

  // slot tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_first_q <= 1'b0;
      fetch_end_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_first_q <= 1'b0;
      slot_end_q <= 1'b0;
      product_end_q <= 1'b0;
      sums_ready_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue;
      fetch_first_q <= issue && term_q == '0;
      fetch_end_q <= issue_end;
      slot_valid_q <= fetch_valid_q;
      slot_first_q <= fetch_first_q;
      slot_end_q <= fetch_end_q;
      product_end_q <= slot_end_q;
      sums_ready_q <= product_end_q;
    end
  end

  // lanes and hand-off to the dividers
`ifdef RAWANG_LP
  if (LANES != 2) begin : g_lane_count
    $error("the low-power coefficient reads are made for two lanes only");
  end
`endif

  if (LANES == 4) begin : g_four_lanes
    assign final_pass = 1'b1;
    assign coefficient[0] = latitude_word[17:0];
    assign coefficient[1] = latitude_word[35:18];
    assign coefficient[2] = longitude_word[17:0];
    assign coefficient[3] = longitude_word[35:18];
    assign lat_numerator = accumulator[0];
    assign lat_denominator = accumulator[1];
    assign lon_numerator = accumulator[2];
    assign lon_denominator = accumulator[3];
    assign numerator_load = sums_ready_q;
    assign division_start = sums_ready_q;
  end else begin : g_two_lanes
    // pass of the issued term, and of each stage behind it
    logic pass_q;
    logic fetch_pass_q;
    logic slot_pass_q;
    logic product_pass_q;
    logic sums_pass_q;
`ifdef RAWANG_LP
    logic held_clk;
    acc_t held_denominator_q;
`endif

    // The low-power version reads one macro a pass, so the pass is an issue register too.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_q <= 1'b0;
      end else if (issue_end) begin
        pass_q <= !pass_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_pass_q <= 1'b0;
        slot_pass_q <= 1'b0;
        product_pass_q <= 1'b0;
        sums_pass_q <= 1'b0;
      end else begin
        fetch_pass_q <= pass_q;
        slot_pass_q <= fetch_pass_q;
        product_pass_q <= slot_pass_q;
        sums_pass_q <= product_pass_q;
      end
    end

    assign final_pass = pass_q;
`ifdef RAWANG_LP
    assign issue_pass = pass_q;
    assign coefficient[0] = slot_pass_q ? longitude_word[17:0] : latitude_word[17:0];
    assign coefficient[1] = slot_pass_q ? longitude_word[35:18] : latitude_word[35:18];
    assign numerator_load = sums_ready_q && !sums_pass_q;
    assign division_start = sums_ready_q && sums_pass_q;
    assign lon_numerator_load = division_start;
    assign lat_numerator = accumulator[0];
    assign lat_denominator = held_denominator_q;
    assign lon_numerator = accumulator[0];
    assign lon_denominator = accumulator[1];

    // clock gate: held latitude denominator
    clock_gate u_held_gate (
      .clk(clk),
      .enable(numerator_load),
      .test_enable(scan_mode),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_denominator_q <= accumulator[1];
    end
`else
    assign coefficient[0] = slot_pass_q ? latitude_word[35:18] : latitude_word[17:0];
    assign coefficient[1] = slot_pass_q ? longitude_word[35:18] : longitude_word[17:0];
    assign lat_numerator = accumulator[0];
    assign lat_denominator = accumulator[0];
    assign lon_numerator = accumulator[1];
    assign lon_denominator = accumulator[1];
    assign numerator_load = sums_ready_q && !sums_pass_q;
    assign division_start = sums_ready_q && sums_pass_q;
`endif
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .slot_valid(slot_valid_q),
      .slot_first(slot_first_q),
      .coefficient(coefficient[lane]),
      .monomial(monomial),
      .accumulator(accumulator[lane])
    );
  end

  monomial_generator u_monomial_generator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .start(job_start),
    .sample(job_s),
    .line(job_l),
    .height(job_h),
    .term_valid(issue),
    .term(term_q),
    .monomial(monomial)
  );

  coeff_memory u_coeff_memory (
    .clk(clk),
    .rst_n(rst_n),
`ifdef RAWANG_LP
    .scan_mode(scan_mode),
`endif
    .read_enable(issue),
`ifdef RAWANG_LP
    .read_pass(issue_pass),
`endif
    .read_set(set_q),
    .read_term(term_q),
    .port_busy(port_busy),
    .latitude_word(latitude_word),
    .longitude_word(longitude_word),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_poly(coef_poly),
    .coef_set(coef_set),
    .coef_term(coef_term),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata)
  );

  // dividers
  assign drain_constants = set_const[drain_set_q];

  ratio_divider u_lat_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .numerator_load(numerator_load),
    .numerator(lat_numerator),
    .start(division_start),
    .denominator(lat_denominator),
    .numerator_exp(drain_constants.lat_num_exp),
    .denominator_exp(drain_constants.lat_den_exp),
    .done(lat_done),
    .quotient(div_lat),
    .saturated(lat_saturated)
  );

  ratio_divider u_lon_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
`ifdef RAWANG_LP
    .numerator_load(lon_numerator_load),
`else
    .numerator_load(numerator_load),
`endif
    .numerator(lon_numerator),
    .start(division_start),
    .denominator(lon_denominator),
    .numerator_exp(drain_constants.lon_num_exp),
    .denominator_exp(drain_constants.lon_den_exp),
    .done(lon_done),
    .quotient(div_lon),
    .saturated(lon_saturated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_ctx <= '0;
    end else if (division_start) begin
      div_ctx <= drain_ctx_q;
    end
  end

  assign div_valid = lat_done && lon_done;
  assign div_range_sat = lat_saturated || lon_saturated;

endmodule
