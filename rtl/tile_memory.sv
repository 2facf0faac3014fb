// The elevation tiles are held in two slots of four banks, one 512x32 macro per bank,
// and bank b of slot t is u_tile_t_b. A lookup reads the four banks of one slot in one
// cycle while the loader writes half-words into the other slot. Every macro output goes
// straight into a capture register, and the slot and half-word select follow a cycle
// later into the post registers. In the low-power version the capture registers of a slot
// load only in a cycle after a read of that slot, and the select and post registers only
// behind a valid read.
import rawang_pkg::*;

module tile_memory (
  input  logic             clk,
`ifdef RAWANG_LP
  input  logic             rst_n,
  input  logic             scan_mode,
`endif
  // lookup reads
  input  logic             read_valid,
  input  logic             read_slot,
  input  logic [3:0][8:0]  read_address,
  input  logic [3:0]       read_half,
  output post_t [3:0]      bank_post,
  // loader writes
  input  logic             write_valid,
  input  logic             write_slot,
  input  logic             write_row_parity,
  input  logic [8:0]       write_address,
  input  logic             write_half,
  input  logic [31:0]      write_data
);

  logic [1:0][3:0]        macro_enable;
  logic [1:0][3:0]        macro_write;
  logic [1:0][3:0]        macro_read;
  logic [1:0][3:0][8:0]   macro_address;
  logic [1:0][3:0][31:0]  macro_data;
  logic [1:0][3:0][31:0]  capture_word;
  logic [3:0][31:0]       bank_write_data;
  logic [31:0]            write_mask;
  logic                   access_slot;
  logic [3:0]             access_half;
  logic                   capture_slot;
  logic [3:0]             capture_half;
`ifdef RAWANG_LP
  logic [1:0]             slot_read_q;
  logic                   capture_valid_q;
  logic [1:0]             capture_clk;
  logic                   access_clk;
  logic                   select_clk;
  logic                   post_clk;
`endif

  // write data and mask
  assign write_mask = write_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    if (bank % 2 == 0) begin : g_even_column
      assign bank_write_data[bank] = {write_data[15:0], write_data[15:0]};
    end else begin : g_odd_column
      assign bank_write_data[bank] = {write_data[31:16], write_data[31:16]};
    end
  end

  // macro pins
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic write_hit;
      logic read_hit;

      assign write_hit = write_valid && (write_slot == 1'(slot)) && (write_row_parity == 1'(bank / 2));
      assign read_hit = read_valid && (read_slot == 1'(slot));
      assign macro_enable[slot][bank] = write_hit || read_hit;
      assign macro_write[slot][bank] = write_hit;
      assign macro_read[slot][bank] = read_hit;
      assign macro_address[slot][bank] = write_hit ? write_address : read_address[bank];
    end
  end

  sram_512x32 u_tile_0_0 (
    .clk          (clk),
    .enable       (macro_enable[0][0]),
    .write_enable (macro_write[0][0]),
    .read_enable  (macro_read[0][0]),
    .address      (macro_address[0][0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (write_mask),
    .read_data    (macro_data[0][0])
  );

  sram_512x32 u_tile_0_1 (
    .clk          (clk),
    .enable       (macro_enable[0][1]),
    .write_enable (macro_write[0][1]),
    .read_enable  (macro_read[0][1]),
    .address      (macro_address[0][1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (write_mask),
    .read_data    (macro_data[0][1])
  );

  sram_512x32 u_tile_0_2 (
    .clk          (clk),
    .enable       (macro_enable[0][2]),
    .write_enable (macro_write[0][2]),
    .read_enable  (macro_read[0][2]),
    .address      (macro_address[0][2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (write_mask),
    .read_data    (macro_data[0][2])
  );

  sram_512x32 u_tile_0_3 (
    .clk          (clk),
    .enable       (macro_enable[0][3]),
    .write_enable (macro_write[0][3]),
    .read_enable  (macro_read[0][3]),
    .address      (macro_address[0][3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (write_mask),
    .read_data    (macro_data[0][3])
  );

  sram_512x32 u_tile_1_0 (
    .clk          (clk),
    .enable       (macro_enable[1][0]),
    .write_enable (macro_write[1][0]),
    .read_enable  (macro_read[1][0]),
    .address      (macro_address[1][0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (write_mask),
    .read_data    (macro_data[1][0])
  );

  sram_512x32 u_tile_1_1 (
    .clk          (clk),
    .enable       (macro_enable[1][1]),
    .write_enable (macro_write[1][1]),
    .read_enable  (macro_read[1][1]),
    .address      (macro_address[1][1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (write_mask),
    .read_data    (macro_data[1][1])
  );

  sram_512x32 u_tile_1_2 (
    .clk          (clk),
    .enable       (macro_enable[1][2]),
    .write_enable (macro_write[1][2]),
    .read_enable  (macro_read[1][2]),
    .address      (macro_address[1][2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (write_mask),
    .read_data    (macro_data[1][2])
  );

  sram_512x32 u_tile_1_3 (
    .clk          (clk),
    .enable       (macro_enable[1][3]),
    .write_enable (macro_write[1][3]),
    .read_enable  (macro_read[1][3]),
    .address      (macro_address[1][3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (write_mask),
    .read_data    (macro_data[1][3])
  );

`ifdef RAWANG_LP
  // reads of each slot in the cycle before, and the capture valid behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read_q <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      slot_read_q <= {read_valid && read_slot, read_valid && !read_slot};
      capture_valid_q <= |slot_read_q;
    end
  end

  // clock gate: capture of each slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    logic [3:0][31:0] word_q;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (slot_read_q[slot]),
      .test_enable (scan_mode),
      .gated_clk   (capture_clk[slot])
    );

    // capture at the macro pins
    always_ff @(posedge capture_clk[slot]) begin
      word_q <= macro_data[slot];
    end

    assign capture_word[slot] = word_q;
  end

  // clock gates: select and post registers
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_mode),
    .gated_clk   (access_clk)
  );

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|slot_read_q),
    .test_enable (scan_mode),
    .gated_clk   (select_clk)
  );

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (capture_valid_q),
    .test_enable (scan_mode),
    .gated_clk   (post_clk)
  );

  // select timing follows the access
  always_ff @(posedge access_clk) begin
    access_slot <= read_slot;
    access_half <= read_half;
  end

  always_ff @(posedge select_clk) begin
    capture_slot <= access_slot;
    capture_half <= access_half;
  end
`else
  // capture at the macro pins
  always_ff @(posedge clk) begin
    capture_word <= macro_data;
  end

  // select timing follows the access
  always_ff @(posedge clk) begin
    access_slot <= read_slot;
    access_half <= read_half;
    capture_slot <= access_slot;
    capture_half <= access_half;
  end
`endif

  // slot and half-word select
  for (genvar bank = 0; bank < 4; bank++) begin : g_select
    logic [31:0] word;

    assign word = capture_slot ? capture_word[1][bank] : capture_word[0][bank];

`ifdef RAWANG_LP
    always_ff @(posedge post_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
      bank_post[bank] <= capture_half[bank] ? word[31:16] : word[15:0];
    end
  end

endmodule
