// Four point contexts, the job scheduler and the use counters. A point is admitted to
// a free context while fewer than 12 points lie between admission and the result port.
// Each context enters the ready queue on admission and again when the height of its
// job returns, and the evaluator takes jobs from the head of the queue, so points keep
// their order through all four iterations. After the fourth height a context waits in
// the map queue and is freed when its point moves to the map register. The low-power
// version also clocks the two queues, the job register and the map register only when
// they can load.
import rawang_pkg::*;

module point_context (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  // points accepted on the port
  input  logic                  point_accept,
  input  logic                  accept_slot,
  input  logic                  accept_set,
  // admission
  input  logic                  admit_valid,
  output logic                  admit_ready,
  input  norm_t                 admit_s,
  input  norm_t                 admit_l,
  input  tag_t                  admit_tag,
  input  logic                  admit_set,
  input  logic                  admit_slot,
  input  logic                  admit_norm_sat,
  // job issue
  output logic                  job_valid,
  input  logic                  job_ready,
  output ctx_t                  job_ctx,
  output logic                  job_set,
  output norm_t                 job_s,
  output norm_t                 job_l,
  output norm_t                 job_h,
  // quotients
  input  logic                  div_valid,
  input  ctx_t                  div_ctx,
  input  quot_t                 div_lat,
  input  quot_t                 div_lon,
  input  logic                  div_range_sat,
  // heights
  input  logic                  height_valid,
  input  ctx_t                  height_ctx,
  input  norm_t                 height_h,
  input  logic                  height_norm_sat,
  input  logic                  height_clamped,
  input  logic                  height_void_post,
  // slot and set of each context
  output logic [CONTEXTS-1:0]   context_slot,
  output logic [CONTEXTS-1:0]   context_set,
  // final points
  output logic                  map_valid,
  input  logic                  map_ready,
  output quot_t                 map_lat,
  output quot_t                 map_lon,
  output logic                  map_set,
  output logic                  map_slot,
  output tag_t                  map_tag,
  output status_t               map_status,
  // results entering the FIFO and leaving the port
  input  logic                  result_enter,
  input  logic                  result_set,
  input  logic                  result_slot,
  input  logic                  result_leave,
  // points in use on each slot and set
  output logic [1:0][3:0]       slot_use,
  output logic [1:0][3:0]       set_use
);

  localparam logic [3:0] IN_FLIGHT_LIMIT = 4'd12;

  logic [CONTEXTS-1:0]  context_busy;
  norm_t                context_s [CONTEXTS];
  norm_t                context_l [CONTEXTS];
  norm_t                context_h [CONTEXTS];
  tag_t                 context_tag [CONTEXTS];
  quot_t                context_lat [CONTEXTS];
  quot_t                context_lon [CONTEXTS];
  status_t              context_status [CONTEXTS];
  logic [1:0]           context_iteration [CONTEXTS];

  logic [3:0]           in_flight;
  logic                 admit;
  ctx_t                 free_ctx;
  logic                 final_job;

  ctx_t                 ready_queue [CONTEXTS];
  ctx_t                 ready_head;
  logic [2:0]           ready_count;
  logic                 ready_push;
  ctx_t                 ready_push_ctx;
  logic                 job_load;
  ctx_t                 next_job;

  ctx_t                 map_queue [CONTEXTS];
  ctx_t                 map_head;
  logic [2:0]           map_count;
  logic                 map_push;
  logic                 map_load;
  ctx_t                 next_map;
`ifdef RAWANG_LP
  logic                 ready_queue_clk;
  logic                 job_clk;
  logic                 map_queue_clk;
  logic                 map_clk;
`endif

  // admission to the lowest free context
  always_comb begin
    free_ctx = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (!context_busy[index]) begin
        free_ctx = ctx_t'(index);
      end
    end
  end

  // A returning height also joins the ready queue, and it must stay ahead of a new
  // point, so admission waits for a cycle without one.
  assign admit_ready = !(&context_busy) && (in_flight < IN_FLIGHT_LIMIT) && !height_valid;
  assign admit = admit_valid && admit_ready;

  // contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic       admit_hit;
    logic       div_hit;
    logic       height_hit;
    logic       context_enable;
    logic       context_clk;
    norm_t      point_s;
    norm_t      point_l;
    norm_t      point_h;
    tag_t       point_tag;
    logic       point_set;
    logic       point_slot;
    quot_t      point_lat;
    quot_t      point_lon;
    status_t    point_status;
    logic [1:0] point_iteration;

    assign admit_hit = admit && (free_ctx == ctx_t'(index));
    assign div_hit = div_valid && (div_ctx == ctx_t'(index));
    assign height_hit = height_valid && (height_ctx == ctx_t'(index));
    assign context_enable = admit_hit || div_hit || height_hit;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_enable),
      .test_enable (scan_mode),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (admit_hit) begin
        point_s <= admit_s;
        point_l <= admit_l;
        point_h <= '0;
        point_tag <= admit_tag;
        point_set <= admit_set;
        point_slot <= admit_slot;
        point_status <= '{void_post: 1'b0, clamped: 1'b0, range_sat: 1'b0, norm_sat: admit_norm_sat};
        point_iteration <= '0;
      end
      if (div_hit) begin
        point_lat <= div_lat;
        point_lon <= div_lon;
        point_status.range_sat <= point_status.range_sat || div_range_sat;
      end
      if (height_hit) begin
        point_h <= height_h;
        point_status.void_post <= point_status.void_post || height_void_post;
        point_status.clamped <= point_status.clamped || height_clamped;
        point_status.norm_sat <= point_status.norm_sat || height_norm_sat;
        point_iteration <= point_iteration + 2'd1;
      end
    end

    assign context_s[index] = point_s;
    assign context_l[index] = point_l;
    assign context_h[index] = point_h;
    assign context_tag[index] = point_tag;
    assign context_set[index] = point_set;
    assign context_slot[index] = point_slot;
    assign context_lat[index] = point_lat;
    assign context_lon[index] = point_lon;
    assign context_status[index] = point_status;
    assign context_iteration[index] = point_iteration;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        context_busy[index] <= 1'b0;
      end else if (admit_hit) begin
        context_busy[index] <= 1'b1;
      end else if (map_load && (next_map == ctx_t'(index))) begin
        context_busy[index] <= 1'b0;
      end
    end
  end

  // ready queue
  assign final_job = context_iteration[height_ctx] == 2'd3;
  assign ready_push = admit || (height_valid && !final_job);
  assign ready_push_ctx = admit ? free_ctx : height_ctx;
  assign next_job = ready_queue[ready_head];
  assign job_load = (ready_count != 3'd0) && (!job_valid || job_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_head <= '0;
      ready_count <= '0;
    end else begin
      ready_count <= ready_count + 3'(ready_push) - 3'(job_load);
      if (job_load) begin
        ready_head <= ready_head + 2'd1;
      end
    end
  end

`ifdef RAWANG_LP
  // clock gate: ready queue
  // The queues open on every admission and returning height and keep their push as the
  // write condition, because a final height is decoded from context registers without reset.
  clock_gate u_ready_queue_gate (
    .clk         (clk),
    .enable      (admit || height_valid),
    .test_enable (scan_mode),
    .gated_clk   (ready_queue_clk)
  );

  always_ff @(posedge ready_queue_clk) begin
    if (ready_push) begin
      ready_queue[ready_head + ready_count[1:0]] <= ready_push_ctx;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (ready_push) begin
      ready_queue[ready_head + ready_count[1:0]] <= ready_push_ctx;
    end
  end
`endif

  // job register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_load || (job_valid && !job_ready);
    end
  end

`ifdef RAWANG_LP
  // clock gate: job register
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (scan_mode),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_ctx <= next_job;
    job_set <= context_set[next_job];
    job_s <= context_s[next_job];
    job_l <= context_l[next_job];
    job_h <= context_h[next_job];
  end
`else
  always_ff @(posedge clk) begin
    if (job_load) begin
      job_ctx <= next_job;
      job_set <= context_set[next_job];
      job_s <= context_s[next_job];
      job_l <= context_l[next_job];
      job_h <= context_h[next_job];
    end
  end
`endif

  // map queue
  assign map_push = height_valid && final_job;
  assign next_map = map_queue[map_head];
  assign map_load = (map_count != 3'd0) && (!map_valid || map_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_head <= '0;
      map_count <= '0;
    end else begin
      map_count <= map_count + 3'(map_push) - 3'(map_load);
      if (map_load) begin
        map_head <= map_head + 2'd1;
      end
    end
  end

`ifdef RAWANG_LP
  // clock gate: map queue
  clock_gate u_map_queue_gate (
    .clk         (clk),
    .enable      (height_valid),
    .test_enable (scan_mode),
    .gated_clk   (map_queue_clk)
  );

  always_ff @(posedge map_queue_clk) begin
    if (map_push) begin
      map_queue[map_head + map_count[1:0]] <= height_ctx;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (map_push) begin
      map_queue[map_head + map_count[1:0]] <= height_ctx;
    end
  end
`endif

  // map register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= map_load || (map_valid && !map_ready);
    end
  end

`ifdef RAWANG_LP
  // clock gate: map register
  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (scan_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_lat <= context_lat[next_map];
    map_lon <= context_lon[next_map];
    map_set <= context_set[next_map];
    map_slot <= context_slot[next_map];
    map_tag <= context_tag[next_map];
    map_status <= context_status[next_map];
  end
`else
  always_ff @(posedge clk) begin
    if (map_load) begin
      map_lat <= context_lat[next_map];
      map_lon <= context_lon[next_map];
      map_set <= context_set[next_map];
      map_slot <= context_slot[next_map];
      map_tag <= context_tag[next_map];
      map_status <= context_status[next_map];
    end
  end
`endif

  // points between admission and the result port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(admit) - 4'(result_leave);
    end
  end

  // use counters, from the port handshake until the result enters the FIFO
  for (genvar index = 0; index < 2; index++) begin : g_use
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_use[index] <= '0;
        set_use[index] <= '0;
      end else begin
        slot_use[index] <= slot_use[index] + 4'(point_accept && (accept_slot == 1'(index))) - 4'(result_enter && (result_slot == 1'(index)));
        set_use[index] <= set_use[index] + 4'(point_accept && (accept_set == 1'(index))) - 4'(result_enter && (result_set == 1'(index)));
      end
    end
  end

endmodule
