// Grid map
//
// Final latitudes and longitudes wait in a four-entry queue. For the point at its head one multiplier
// issues a product a cycle: lat lon, lat^2 and lon^2, which give t3 to t5, and then the products of A1 to
// A5 and of B1 to B5 with t1 to t5. An exact 51-bit accumulator sums x and then y, each sum is shifted
// and saturated to 24 bits, and the result waits in the output register until it is taken. The head
// leaves the queue when its result is written, 16 cycles after it started.
import rawang_pkg::*;

module grid_map (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  set_const_t [1:0] set_const,
  input  logic map_valid,
  output logic map_ready,
  input  quot_t map_lat,
  input  quot_t map_lon,
  input  logic map_set,
  input  logic map_slot,
  input  tag_t map_tag,
  input  status_t map_status,
  output logic res_valid,
  input  logic res_ready,
  output grid_t res_x,
  output grid_t res_y,
  output tag_t res_tag,
  output status_t res_status,
  output logic res_set,
  output logic res_slot
);

  // cycles after the start of a point, whose products are issued in cycles 0 to 12
  // A product issued in cycle c reaches product_q in cycle c + 2.
  localparam logic [4:0] CYCLE_T3 = 5'd2;
  localparam logic [4:0] CYCLE_T4 = 5'd3;
  localparam logic [4:0] CYCLE_T5 = 5'd4;
  localparam logic [4:0] CYCLE_X_BASE = 5'd5;
  localparam logic [4:0] CYCLE_Y_BASE = 5'd10;
  localparam logic [4:0] CYCLE_X_DONE = 5'd10;
  localparam logic [4:0] CYCLE_Y_DONE = 5'd15;

  typedef struct packed {
    quot_t latitude;
    quot_t longitude;
    logic set;
    logic slot;
    tag_t tag;
    status_t status;
  } entry_t;

  entry_t queue_q [4];
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  entry_t head;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the map constants are used here
  set_const_t constants;
  /* verilator lint_on UNUSEDSIGNAL */

  logic gated_clk;
  logic busy_q;
  logic [4:0] cycle_q;
  logic push;
  logic start;
  logic finish;

  logic signed [23:0] left;
  logic signed [25:0] right;
  logic signed [23:0] left_q;
  logic signed [25:0] right_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // t3 to t5 drop 22 fraction bits and fit 26 bits
  logic signed [49:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [25:0] t3_q;
  logic signed [25:0] t4_q;
  logic signed [25:0] t5_q;
  logic signed [50:0] sum_q;
  logic signed [50:0] base;
  logic [4:0] shift;
  logic signed [50:0] shifted;
  grid_t coordinate;
  logic coordinate_saturated;
  grid_t x_q;
  logic x_saturated_q;
  status_t status;

  // input queue
  assign push = map_valid && map_ready;
  assign map_ready = (count_q != 3'd4);
  assign head = queue_q[read_pointer_q];
  assign constants = set_const[head.set];

`ifdef RAWANG_LP
  for (genvar index = 0; index < 4; index++) begin : g_queue_entry
    logic entry_clk;
    entry_t entry_q;

    // clock gate: queue entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_pointer_q == 2'(index))),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= '{
        latitude: map_lat,
        longitude: map_lon,
        set: map_set,
        slot: map_slot,
        tag: map_tag,
        status: map_status
      };
    end

    assign queue_q[index] = entry_q;
  end
`else
  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_pointer_q] <= '{
        latitude: map_lat,
        longitude: map_lon,
        set: map_set,
        slot: map_slot,
        tag: map_tag,
        status: map_status
      };
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (finish) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(finish);
    end
  end

  // point sequence
  assign start = !busy_q && count_q != 3'd0 && (!res_valid || res_ready);
  assign finish = busy_q && cycle_q == CYCLE_Y_DONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      cycle_q <= '0;
      res_valid <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      if (finish) begin
        cycle_q <= '0;
      end else if (start || busy_q) begin
        cycle_q <= cycle_q + 5'd1;
      end
      if (finish) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy_q),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // operands, one product a cycle
  always_comb begin
    case (cycle_q)
      5'd2: left = head.longitude;
      5'd3: left = constants.map_x[1];
      5'd4: left = constants.map_x[2];
      5'd5: left = constants.map_x[3];
      5'd6: left = constants.map_x[4];
      5'd7: left = constants.map_x[5];
      5'd8: left = constants.map_y[1];
      5'd9: left = constants.map_y[2];
      5'd10: left = constants.map_y[3];
      5'd11: left = constants.map_y[4];
      5'd12: left = constants.map_y[5];
      default: left = head.latitude;
    endcase
  end

  always_comb begin
    case (cycle_q)
      5'd0, 5'd2, 5'd4, 5'd9: right = 26'(head.longitude);
      5'd5, 5'd10: right = t3_q;
      5'd6, 5'd11: right = t4_q;
      5'd7, 5'd12: right = t5_q;
      default: right = 26'(head.latitude);
    endcase
  end

  // multiplier
  always_ff @(posedge gated_clk) begin
    left_q <= left;
    right_q <= right;
    product_q <= 50'(left_q) * 50'(right_q);
  end

  // second-order terms
  always_ff @(posedge gated_clk) begin
    if (cycle_q == CYCLE_T3) begin
      t3_q <= product_q[47:22];
    end
    if (cycle_q == CYCLE_T4) begin
      t4_q <= product_q[47:22];
    end
    if (cycle_q == CYCLE_T5) begin
      t5_q <= product_q[47:22];
    end
  end

  // sums of x and y, each started from its constant term
  always_comb begin
    case (cycle_q)
      CYCLE_X_BASE: base = 51'($signed(constants.map_x[0])) <<< 22;
      CYCLE_Y_BASE: base = 51'($signed(constants.map_y[0])) <<< 22;
      default: base = sum_q;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    sum_q <= base + 51'(product_q);
  end

  // shift and saturate
  assign shift = (cycle_q == CYCLE_X_DONE) ? constants.map_shift_x : constants.map_shift_y;
  assign shifted = sum_q >>> shift;

  assign coordinate_saturated = (shifted[50:23] != '0) && (shifted[50:23] != '1);
  assign coordinate = coordinate_saturated ? {shifted[50], {23{!shifted[50]}}} : shifted[23:0];

  always_ff @(posedge gated_clk) begin
    if (cycle_q == CYCLE_X_DONE) begin
      x_q <= coordinate;
      x_saturated_q <= coordinate_saturated;
    end
  end

  // result register
  always_comb begin
    status = head.status;
    status.range_sat = head.status.range_sat || x_saturated_q || coordinate_saturated;
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      res_x <= x_q;
      res_y <= coordinate;
      res_tag <= head.tag;
      res_status <= status;
      res_set <= head.set;
      res_slot <= head.slot;
    end
  end

endmodule
