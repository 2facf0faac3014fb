// Tile stream slave and slot bookkeeping. A stream of three header words and 2048 post
// words is written into the slot that was not loaded last, two posts a beat, into the
// two banks of the row's parity. A complete stream makes the slot pending, or current
// when no tile is current, and a point with pt_tlast retires the current tile. A stream
// whose TLAST comes early or late is dropped and flagged, and the slot stays as it was.
// The low-power version clocks each slot's header only on its header beats and the write
// registers only on a beat taken.
import rawang_pkg::*;

module tile_loader (
  input  logic               clk,
  input  logic               rst_n,
`ifdef RAWANG_LP
  input  logic               scan_mode,
`endif
  // tile stream
  input  logic               tl_tvalid,
  output logic               tl_tready,
  input  logic [31:0]        tl_tdata,
  input  logic               tl_tlast,
  // points in flight on each slot, and the retiring point
  input  logic [1:0][3:0]    slot_use,
  input  logic               tile_retire,
  // slot state
  output logic               tile_current,
  output logic               current_slot,
  output logic               current_set,
  output logic               tile_pending,
  output tile_header_t [1:0] tile_header,
  output logic               tile_error,
  // post writes
  output logic               write_valid,
  output logic               write_slot,
  output logic               write_row_parity,
  output logic [8:0]         write_address,
  output logic               write_half,
  output logic [31:0]        write_data
);

  localparam logic [1:0] HEADER_DONE = 2'd3;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [1:0]  header_count;
  logic [10:0] post_index;
  logic        dropping;
  logic        load_slot;
  logic        last_post;
  logic        beat_taken;
  logic        tile_complete;
  logic        load_free;
`ifdef RAWANG_LP
  logic        write_clk;
`endif

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tl_tvalid && tl_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= tl_tdata;
    beat_last <= tl_tlast;
  end

  // beat position
  assign beat_taken = beat_valid && !dropping;
  assign last_post = (header_count == HEADER_DONE) && (&post_index);
  assign tile_complete = beat_taken && beat_last && last_post;
  assign tile_error = beat_taken && (beat_last != last_post);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      post_index <= '0;
      dropping <= 1'b0;
    end else if (beat_valid) begin
      if (dropping) begin
        dropping <= !beat_last;
      end else if (beat_last || last_post) begin
        header_count <= '0;
        post_index <= '0;
        dropping <= !beat_last;
      end else if (header_count == HEADER_DONE) begin
        post_index <= post_index + 11'd1;
      end else begin
        header_count <= header_count + 2'd1;
      end
    end
  end

  // header of the slot being loaded
`ifdef RAWANG_LP
  for (genvar slot = 0; slot < 2; slot++) begin : g_header
    logic header_clk;
    tile_header_t header_q;

    // clock gate: header of the slot
    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (beat_taken && (load_slot == 1'(slot)) && (header_count != HEADER_DONE)),
      .test_enable (scan_mode),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      case (header_count)
        2'd0: begin
          header_q.set <= beat_data[31];
          header_q.row_offset <= beat_data[23:0];
        end
        2'd1: begin
          header_q.col_offset <= beat_data[23:0];
        end
        default: begin
          header_q.row_scale <= beat_data[15:0];
          header_q.col_scale <= beat_data[31:16];
        end
      endcase
    end

    assign tile_header[slot] = header_q;
  end
`else
  always_ff @(posedge clk) begin
    if (beat_taken) begin
      case (header_count)
        2'd0: begin
          tile_header[load_slot].set <= beat_data[31];
          tile_header[load_slot].row_offset <= beat_data[23:0];
        end
        2'd1: begin
          tile_header[load_slot].col_offset <= beat_data[23:0];
        end
        2'd2: begin
          tile_header[load_slot].row_scale <= beat_data[15:0];
          tile_header[load_slot].col_scale <= beat_data[31:16];
        end
        default: begin
        end
      endcase
    end
  end
`endif

  // post writes: row k / 32, columns 2 (k mod 32) and 2 (k mod 32) + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_taken && (header_count == HEADER_DONE);
    end
  end

`ifdef RAWANG_LP
  // clock gate: write registers
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
`else
  always_ff @(posedge clk) begin
`endif
    write_slot <= load_slot;
    write_row_parity <= post_index[5];
    write_address <= {post_index[10:6], post_index[4:1]};
    write_half <= post_index[0];
    write_data <= beat_data;
  end

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot <= 1'b0;
      tile_current <= 1'b0;
      current_slot <= 1'b0;
      tile_pending <= 1'b0;
    end else if (tile_complete) begin
      load_slot <= !load_slot;
      if (tile_current && !tile_retire) begin
        tile_pending <= 1'b1;
      end else begin
        tile_current <= 1'b1;
        current_slot <= load_slot;
      end
    end else if (tile_retire) begin
      if (tile_pending) begin
        current_slot <= !current_slot;
        tile_pending <= 1'b0;
      end else begin
        tile_current <= 1'b0;
      end
    end
  end

  assign current_set = tile_current && tile_header[current_slot].set;

  // stream ready: the load slot is neither current nor pending nor used by a point
  assign load_free = !(tile_current && (current_slot == load_slot)) &&
                     !(tile_pending && (current_slot != load_slot)) &&
                     (slot_use[load_slot] == 4'd0);

  // Ready drops for two cycles after every TLAST, because the slot state and the load
  // slot change only when that beat has left the input register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tl_tready <= 1'b0;
    end else begin
      tl_tready <= load_free && !(tl_tvalid && tl_tready && tl_tlast) && !(beat_valid && beat_last);
    end
  end

endmodule
