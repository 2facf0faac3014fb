// Point stream slave and line and sample normalization. Accepted points wait in a
// two-entry buffer. One normalization pipeline (offset, scale, then shift and
// saturation) takes the line of the head point and the sample in the next cycle, and
// the whole pipeline stalls while the admitted point waits for a context. The point
// takes the current tile's slot and set at the port, and a point with pt_tlast
// retires the current tile. The fast grade registers the head point's half and its set
// constants in a feed stage ahead of the offset, and forms the scaling product from two
// partial products that a stage of its own adds, so a point is admitted two cycles later.
// The low-power version clocks each stage after the buffer only when it advances with a
// valid half-point entering it.
import rawang_pkg::*;

module point_input (
  input  logic               clk,
  input  logic               rst_n,
`ifdef RAWANG_LP
  input  logic               scan_mode,
`endif
  // point stream
  input  logic               pt_tvalid,
  output logic               pt_tready,
  input  logic [63:0]        pt_tdata,
  input  logic               pt_tlast,
  // acceptance
  input  logic               run,
  input  logic               active_set,
  input  logic               tile_current,
  input  logic               current_slot,
  input  logic               current_set,
  output logic               point_accept,
  output logic               accept_slot,
  output logic               accept_set,
  output logic               tile_retire,
  // normalization constants of both sets
  input  pixel_t [1:0]       line_offset,
  input  logic [1:0][15:0]   line_recip,
  input  logic [1:0][4:0]    line_shift,
  input  pixel_t [1:0]       sample_offset,
  input  logic [1:0][15:0]   sample_recip,
  input  logic [1:0][4:0]    sample_shift,
  // admission to a context
  output logic               admit_valid,
  input  logic               admit_ready,
  output norm_t              admit_s,
  output norm_t              admit_l,
  output tag_t               admit_tag,
  output logic               admit_set,
  output logic               admit_slot,
  output logic               admit_norm_sat
);

  typedef struct packed {
    tag_t   tag;
    pixel_t sample;
    pixel_t line;
    logic   set;
    logic   slot;
  } point_t;

  point_t             buffer_entry [2];
  logic               buffer_head;
  logic               buffer_tail;
  logic [1:0]         buffer_count;
  logic [1:0]         buffer_count_next;
`ifdef RAWANG_FAST
  logic [2:0]         point_count;
  logic [2:0]         point_count_next;
`endif
  logic               buffer_pop;
  point_t             head_point;
  logic               advance;
  logic               feed_valid;
  logic               feed_sample;
  logic [23:0]        feed_value;
  logic [23:0]        feed_offset;

`ifdef RAWANG_FAST
  logic               fed_valid;
  logic               fed_sample;
  tag_t               fed_tag;
  logic               fed_set;
  logic               fed_slot;
  logic [23:0]        fed_value;
  logic [23:0]        fed_offset;
  logic [15:0]        fed_recip;
  logic [4:0]         fed_shift;

`endif
`ifdef RAWANG_LP
  logic               offset_clk;
  logic               scale_clk;
  logic               sample_clk;
  logic               line_clk;

`endif
  logic               offset_valid;
  logic               offset_sample;
  tag_t               offset_tag;
  logic               offset_set;
  logic               offset_slot;
  logic [15:0]        offset_recip;
  logic [4:0]         offset_shift;
  logic signed [24:0] offset_diff;

  logic               scale_valid;
  logic               scale_sample;
  tag_t               scale_tag;
  logic               scale_set;
  logic               scale_slot;
  logic [4:0]         scale_shift;
`ifdef RAWANG_FAST
  logic signed [32:0] scale_low;
  logic signed [32:0] scale_high;

  logic               add_valid;
  logic               add_sample;
  tag_t               add_tag;
  logic               add_set;
  logic               add_slot;
  logic [4:0]         add_shift;
  logic signed [41:0] add_product;
`else
  logic signed [41:0] scale_product;
`endif

  logic signed [41:0] shifted;
  norm_t              normalized;
  logic               saturated;
  logic               line_saturated;

  // port
  assign point_accept = pt_tvalid && pt_tready;
  assign accept_slot = current_slot;
  assign accept_set = current_set;
  assign tile_retire = point_accept && pt_tlast;

  // Ready is a register, so it is computed for the next cycle from the buffer space
  // after this cycle's transfers. It also drops for one cycle after a pt_tlast point,
  // while the tile state moves on.
  assign buffer_count_next = buffer_count + 2'(point_accept) - 2'(buffer_pop);

`ifdef RAWANG_FAST
  // The stages from the feed to the add can hold two points, so ready also keeps the
  // points held here, from acceptance to admission, at four. A fifth would break the
  // bound of 16 points between the point port and the result port.
  assign point_count_next = point_count + 3'(point_accept) - 3'(admit_valid && admit_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_tready <= 1'b0;
      point_count <= '0;
    end else begin
      pt_tready <= run && tile_current && (current_set == active_set) && !tile_retire && (buffer_count_next < 2'd2) && (point_count_next < 3'd4);
      point_count <= point_count_next;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_tready <= 1'b0;
    end else begin
      pt_tready <= run && tile_current && (current_set == active_set) && !tile_retire && (buffer_count_next < 2'd2);
    end
  end
`endif

  // input buffer
  assign advance = !admit_valid || admit_ready;
  assign feed_valid = buffer_count != 2'd0;
  assign buffer_pop = advance && feed_valid && feed_sample;
  assign head_point = buffer_entry[buffer_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      if (point_accept) begin
        buffer_tail <= !buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_accept) begin
      buffer_entry[buffer_tail] <= '{tag: pt_tdata[63:48], sample: pt_tdata[47:24], line: pt_tdata[23:0], set: current_set, slot: current_slot};
    end
  end

  // the line of the head point goes first, its sample in the next cycle
  assign feed_value = feed_sample ? head_point.sample : head_point.line;
  assign feed_offset = feed_sample ? sample_offset[head_point.set] : line_offset[head_point.set];

`ifdef RAWANG_FAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_sample <= 1'b0;
      fed_valid <= 1'b0;
      offset_valid <= 1'b0;
      scale_valid <= 1'b0;
      add_valid <= 1'b0;
      admit_valid <= 1'b0;
    end else if (advance) begin
      feed_sample <= feed_valid && !feed_sample;
      fed_valid <= feed_valid;
      offset_valid <= fed_valid;
      scale_valid <= offset_valid;
      add_valid <= scale_valid;
      admit_valid <= add_valid && add_sample;
    end
  end

  // feed
  always_ff @(posedge clk) begin
    if (advance) begin
      fed_sample <= feed_sample;
      fed_tag <= head_point.tag;
      fed_set <= head_point.set;
      fed_slot <= head_point.slot;
      fed_value <= feed_value;
      fed_offset <= feed_offset;
      fed_recip <= feed_sample ? sample_recip[head_point.set] : line_recip[head_point.set];
      fed_shift <= feed_sample ? sample_shift[head_point.set] : line_shift[head_point.set];
    end
  end

  // offset
  always_ff @(posedge clk) begin
    if (advance) begin
      offset_sample <= fed_sample;
      offset_tag <= fed_tag;
      offset_set <= fed_set;
      offset_slot <= fed_slot;
      offset_recip <= fed_recip;
      offset_shift <= fed_shift;
      offset_diff <= $signed({1'b0, fed_value}) - $signed({1'b0, fed_offset});
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_sample <= 1'b0;
      offset_valid <= 1'b0;
      scale_valid <= 1'b0;
      admit_valid <= 1'b0;
    end else if (advance) begin
      feed_sample <= feed_valid && !feed_sample;
      offset_valid <= feed_valid;
      scale_valid <= offset_valid;
      admit_valid <= scale_valid && scale_sample;
    end
  end

`ifdef RAWANG_LP
  // clock gates: offset, scale and admission stages
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (advance && feed_valid),
    .test_enable (scan_mode),
    .gated_clk   (offset_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (advance && offset_valid),
    .test_enable (scan_mode),
    .gated_clk   (scale_clk)
  );

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (advance && scale_valid && scale_sample),
    .test_enable (scan_mode),
    .gated_clk   (sample_clk)
  );

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (advance && scale_valid && !scale_sample),
    .test_enable (scan_mode),
    .gated_clk   (line_clk)
  );

  // offset
  always_ff @(posedge offset_clk) begin
    offset_sample <= feed_sample;
    offset_tag <= head_point.tag;
    offset_set <= head_point.set;
    offset_slot <= head_point.slot;
    offset_recip <= feed_sample ? sample_recip[head_point.set] : line_recip[head_point.set];
    offset_shift <= feed_sample ? sample_shift[head_point.set] : line_shift[head_point.set];
    offset_diff <= $signed({1'b0, feed_value}) - $signed({1'b0, feed_offset});
  end

  // scale
  always_ff @(posedge scale_clk) begin
    scale_sample <= offset_sample;
    scale_tag <= offset_tag;
    scale_set <= offset_set;
    scale_slot <= offset_slot;
    scale_shift <= offset_shift;
    scale_product <= offset_diff * $signed({1'b0, offset_recip});
  end
`else
  // offset
  always_ff @(posedge clk) begin
    if (advance) begin
      offset_sample <= feed_sample;
      offset_tag <= head_point.tag;
      offset_set <= head_point.set;
      offset_slot <= head_point.slot;
      offset_recip <= feed_sample ? sample_recip[head_point.set] : line_recip[head_point.set];
      offset_shift <= feed_sample ? sample_shift[head_point.set] : line_shift[head_point.set];
      offset_diff <= $signed({1'b0, feed_value}) - $signed({1'b0, feed_offset});
    end
  end
`endif
`endif

`ifndef RAWANG_LP
  // scale
  always_ff @(posedge clk) begin
    if (advance) begin
      scale_sample <= offset_sample;
      scale_tag <= offset_tag;
      scale_set <= offset_set;
      scale_slot <= offset_slot;
      scale_shift <= offset_shift;
`ifdef RAWANG_FAST
      scale_low <= offset_diff * $signed({1'b0, offset_recip[7:0]});
      scale_high <= offset_diff * $signed({1'b0, offset_recip[15:8]});
`else
      scale_product <= offset_diff * $signed({1'b0, offset_recip});
`endif
    end
  end
`endif

`ifdef RAWANG_FAST
  // partial products added
  always_ff @(posedge clk) begin
    if (advance) begin
      add_sample <= scale_sample;
      add_tag <= scale_tag;
      add_set <= scale_set;
      add_slot <= scale_slot;
      add_shift <= scale_shift;
      add_product <= (42'(scale_high) <<< 8) + 42'(scale_low);
    end
  end

  // shift and saturation
  assign shifted = add_product >>> add_shift;
`else
  // shift and saturation
  assign shifted = scale_product >>> scale_shift;
`endif

  always_comb begin
    saturated = 1'b1;
    if (shifted > 42'sd131071) begin
      normalized = 18'sd131071;
    end else if (shifted < -42'sd131072) begin
      normalized = -18'sd131072;
    end else begin
      normalized = shifted[17:0];
      saturated = 1'b0;
    end
  end

`ifdef RAWANG_FAST
  always_ff @(posedge clk) begin
    if (advance && add_sample) begin
      admit_s <= normalized;
      admit_norm_sat <= line_saturated || saturated;
      admit_tag <= add_tag;
      admit_set <= add_set;
      admit_slot <= add_slot;
    end
    if (advance && !add_sample) begin
      admit_l <= normalized;
      line_saturated <= saturated;
    end
  end
`elsif RAWANG_LP
  always_ff @(posedge sample_clk) begin
    admit_s <= normalized;
    admit_norm_sat <= line_saturated || saturated;
    admit_tag <= scale_tag;
    admit_set <= scale_set;
    admit_slot <= scale_slot;
  end

  always_ff @(posedge line_clk) begin
    admit_l <= normalized;
    line_saturated <= saturated;
  end
`else
  always_ff @(posedge clk) begin
    if (advance && scale_sample) begin
      admit_s <= normalized;
      admit_norm_sat <= line_saturated || saturated;
      admit_tag <= scale_tag;
      admit_set <= scale_set;
      admit_slot <= scale_slot;
    end
    if (advance && !scale_sample) begin
      admit_l <= normalized;
      line_saturated <= saturated;
    end
  end
`endif

endmodule
