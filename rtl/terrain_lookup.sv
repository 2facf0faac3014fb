// Terrain lookup and height normalization, a pipeline without stalls. The quotients
// are scaled to a tile position, and the four posts of the cell are read in one cycle
// from four banks. The bilinear interpolation is rewritten with differences of posts,
// top = 256 p00 + (p01 - p00) fc and hq = 256 top + (bottom - top) fr, which is exact
// and needs only short multipliers. The height is ready nine cycles after div_valid and
// its normalized form three cycles later. In the low-power version each datapath stage
// is clocked only when a valid enters it, while the valid and control pipeline runs on
// the free clock.
import rawang_pkg::*;

module terrain_lookup (
  input  logic                       clk,
  input  logic                       rst_n,
`ifdef RAWANG_LP
  input  logic                       scan_mode,
`endif
  // tile headers and height constants of both slots and sets
  input  tile_header_t [1:0]         tile_header,
  input  post_t [1:0]                height_offset,
  input  logic [1:0][15:0]           height_recip,
  input  logic [1:0][4:0]            height_shift,
  // slot and set of each context
  input  logic [CONTEXTS-1:0]        context_slot,
  input  logic [CONTEXTS-1:0]        context_set,
  // quotients
  input  logic                       div_valid,
  input  ctx_t                       div_ctx,
  input  quot_t                      div_lat,
  input  quot_t                      div_lon,
  // tile memory
  output logic                       read_valid,
  output logic                       read_slot,
  output logic [3:0][8:0]            read_address,
  output logic [3:0]                 read_half,
  input  post_t [3:0]                bank_post,
  // height
  output logic                       height_valid,
  output ctx_t                       height_ctx,
  output norm_t                      height_h,
  output logic                       height_norm_sat,
  output logic                       height_clamped,
  output logic                       height_void_post
);

  localparam int STAGES = 12;
  localparam logic [13:0] POSITION_MAX = 14'd16127;
  localparam logic signed [22:0] POSITION_LIMIT = 23'sd16127;
  localparam logic signed [49:0] NORM_MAX = 50'sd131071;
  localparam logic signed [49:0] NORM_MIN = -50'sd131072;

  logic [STAGES:1]        stage_valid;
  ctx_t [STAGES:1]        stage_ctx;
  logic [STAGES-1:1]      stage_set;
  logic [STAGES:3]        stage_clamped;
  logic [STAGES:7]        stage_void;
  logic [2:1]             stage_slot;

  logic                   lookup_slot;
  logic signed [24:0]     row_diff;
  logic signed [24:0]     col_diff;
  logic [15:0]            row_scale;
  logic [15:0]            col_scale;
  logic signed [41:0]     row_product;
  logic signed [41:0]     col_product;
  logic signed [22:0]     row_position;
  logic signed [22:0]     col_position;
  logic                   lookup_clamped;
  logic [13:0]            row_clamped;
  logic [13:0]            col_clamped;
  logic                   row_out;
  logic                   col_out;
  logic [5:0]             row_index;
  logic [5:0]             col_index;
  logic [7:0]             row_fraction;
  logic [7:0]             col_fraction;
  logic                   row_parity;
  logic                   col_parity;
  logic [1:0]             parity_access;
  logic [1:0]             parity_capture;
  logic [1:0]             parity_select;
  logic [7:0]             col_fraction_delay [4:7];
  logic [7:0]             row_fraction_delay [4:8];
  post_t                  corner_post [2][2];
  post_t                  base_post;
  logic signed [16:0]     across;
  logic signed [16:0]     down;
  logic signed [17:0]     twist;
  logic                   any_void;
  logic signed [24:0]     top;
  logic signed [25:0]     top_to_bottom;
  logic signed [31:0]     height_fixed;
  logic signed [32:0]     height_diff;
  logic signed [49:0]     height_product;
  logic signed [49:0]     height_shifted;
`ifdef RAWANG_LP
  logic [STAGES:1]        stage_enable;
  logic [STAGES:1]        stage_clk;
`endif

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], div_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_ctx <= {stage_ctx[STAGES-1:1], div_ctx};
    stage_set <= {stage_set[STAGES-2:1], context_set[div_ctx]};
    stage_clamped <= {stage_clamped[STAGES-1:3], lookup_clamped};
    stage_void <= {stage_void[STAGES-1:7], any_void};
    stage_slot <= {stage_slot[1], lookup_slot};
    read_slot <= stage_slot[2];
  end

`ifdef RAWANG_LP
  // clock gate: each lookup stage, opened by the valid entering it
  assign stage_enable = {stage_valid[STAGES-1:1], div_valid};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[stage])
    );
  end
`endif

  // offset: position relative to the tile origin
  assign lookup_slot = context_slot[div_ctx];

`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[1]) begin
`else
  always_ff @(posedge clk) begin
`endif
    row_diff <= 25'(div_lat) - 25'(tile_header[lookup_slot].row_offset);
    col_diff <= 25'(div_lon) - 25'(tile_header[lookup_slot].col_offset);
    row_scale <= tile_header[lookup_slot].row_scale;
    col_scale <= tile_header[lookup_slot].col_scale;
  end

  // scale: position in 1/256 post
  assign row_product = row_diff * $signed({1'b0, row_scale});
  assign col_product = col_diff * $signed({1'b0, col_scale});

`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[2]) begin
`else
  always_ff @(posedge clk) begin
`endif
    row_position <= 23'(row_product >>> 18);
    col_position <= 23'(col_product >>> 18);
  end

  // clamp to the last full cell
  always_comb begin
    row_out = 1'b1;
    if (row_position < 0) begin
      row_clamped = '0;
    end else if (row_position > POSITION_LIMIT) begin
      row_clamped = POSITION_MAX;
    end else begin
      row_clamped = row_position[13:0];
      row_out = 1'b0;
    end
  end

  always_comb begin
    col_out = 1'b1;
    if (col_position < 0) begin
      col_clamped = '0;
    end else if (col_position > POSITION_LIMIT) begin
      col_clamped = POSITION_MAX;
    end else begin
      col_clamped = col_position[13:0];
      col_out = 1'b0;
    end
  end

  assign row_index = row_clamped[13:8];
  assign col_index = col_clamped[13:8];

  // bank addresses: bank {rb, cb} holds the post of the cell's row and column with that parity
  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    logic [4:0] bank_row;
    logic [4:0] bank_col;

    assign bank_row = row_index[5:1] + 5'(row_index[0] && (bank / 2 == 0));
    assign bank_col = col_index[5:1] + 5'(col_index[0] && (bank % 2 == 0));

`ifdef RAWANG_LP
    always_ff @(posedge stage_clk[3]) begin
`else
    always_ff @(posedge clk) begin
`endif
      read_address[bank] <= {bank_row, bank_col[4:1]};
      read_half[bank] <= bank_col[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= stage_valid[2];
    end
  end

  assign lookup_clamped = row_out || col_out;

`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[3]) begin
`else
  always_ff @(posedge clk) begin
`endif
    row_fraction <= row_clamped[7:0];
    col_fraction <= col_clamped[7:0];
    row_parity <= row_index[0];
    col_parity <= col_index[0];
  end

  // fractions and parities wait for the posts
`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[4]) begin
    parity_access <= {row_parity, col_parity};
  end

  always_ff @(posedge stage_clk[5]) begin
    parity_capture <= parity_access;
  end

  always_ff @(posedge stage_clk[6]) begin
    parity_select <= parity_capture;
  end

  for (genvar stage = 4; stage <= 8; stage++) begin : g_row_fraction_delay
    logic [7:0] fraction_q;

    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        fraction_q <= row_fraction;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        fraction_q <= row_fraction_delay[stage-1];
      end
    end

    assign row_fraction_delay[stage] = fraction_q;
  end

  for (genvar stage = 4; stage <= 7; stage++) begin : g_col_fraction_delay
    logic [7:0] fraction_q;

    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        fraction_q <= col_fraction;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        fraction_q <= col_fraction_delay[stage-1];
      end
    end

    assign col_fraction_delay[stage] = fraction_q;
  end
`else
  always_ff @(posedge clk) begin
    parity_access <= {row_parity, col_parity};
    parity_capture <= parity_access;
    parity_select <= parity_capture;
    col_fraction_delay[4] <= col_fraction;
    row_fraction_delay[4] <= row_fraction;
    for (int stage = 5; stage <= 7; stage++) begin
      col_fraction_delay[stage] <= col_fraction_delay[stage-1];
    end
    for (int stage = 5; stage <= 8; stage++) begin
      row_fraction_delay[stage] <= row_fraction_delay[stage-1];
    end
  end
`endif

  // corners: post (r + i, c + j) lies in bank {r[0] ^ i, c[0] ^ j}
  for (genvar row = 0; row < 2; row++) begin : g_corner_row
    for (genvar col = 0; col < 2; col++) begin : g_corner_col
      assign corner_post[row][col] = bank_post[{parity_select[1] ^ 1'(row), parity_select[0] ^ 1'(col)}];
    end
  end

  assign any_void = (bank_post[0] == VOID_POST) || (bank_post[1] == VOID_POST) || (bank_post[2] == VOID_POST) || (bank_post[3] == VOID_POST);

  // post differences
`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[7]) begin
`else
  always_ff @(posedge clk) begin
`endif
    base_post <= corner_post[0][0];
    across <= 17'(corner_post[0][1]) - 17'(corner_post[0][0]);
    down <= 17'(corner_post[1][0]) - 17'(corner_post[0][0]);
    twist <= 18'(corner_post[1][1]) - 18'(corner_post[1][0]) - 18'(corner_post[0][1]) + 18'(corner_post[0][0]);
  end

  // horizontal step: the top row and the difference from top to bottom
`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[8]) begin
`else
  always_ff @(posedge clk) begin
`endif
    top <= 25'((26'(base_post) <<< 8) + across * $signed({1'b0, col_fraction_delay[7]}));
    top_to_bottom <= 26'((27'(down) <<< 8) + twist * $signed({1'b0, col_fraction_delay[7]}));
  end

  // vertical step
`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[9]) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (stage_void[8]) begin
      height_fixed <= {height_offset[stage_set[8]], 16'd0};
    end else begin
      height_fixed <= 32'((34'(top) <<< 8) + top_to_bottom * $signed({1'b0, row_fraction_delay[8]}));
    end
  end

  // height normalization
`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[10]) begin
    height_diff <= 33'(height_fixed) - 33'($signed({height_offset[stage_set[9]], 16'd0}));
  end

  always_ff @(posedge stage_clk[11]) begin
    height_product <= height_diff * $signed({1'b0, height_recip[stage_set[10]]});
  end
`else
  always_ff @(posedge clk) begin
    height_diff <= 33'(height_fixed) - 33'($signed({height_offset[stage_set[9]], 16'd0}));
    height_product <= height_diff * $signed({1'b0, height_recip[stage_set[10]]});
  end
`endif

  assign height_shifted = height_product >>> height_shift[stage_set[11]];

`ifdef RAWANG_LP
  always_ff @(posedge stage_clk[12]) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (height_shifted > NORM_MAX) begin
      height_h <= NORM_MAX[17:0];
      height_norm_sat <= 1'b1;
    end else if (height_shifted < NORM_MIN) begin
      height_h <= NORM_MIN[17:0];
      height_norm_sat <= 1'b1;
    end else begin
      height_h <= height_shifted[17:0];
      height_norm_sat <= 1'b0;
    end
  end

  assign height_valid = stage_valid[STAGES];
  assign height_ctx = stage_ctx[STAGES];
  assign height_clamped = stage_clamped[STAGES];
  assign height_void_post = stage_void[STAGES];

endmodule
