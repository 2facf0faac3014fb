`timescale 1ns/1ps
// Latency and height of terrain_lookup on tile_memory, checked against the reference model
module lookup_latency_tb;
  import rawang_pkg::*;
  import rpc_model_pkg::*;

  // The height leaves terrain_lookup normalized, so its ports show the lookup's nine cycles and the three of the
  // height normalization together. The interpolated height is also read inside the unit, where the lookup ends.
  localparam int LOOKUP_CYCLES = 9;
  localparam int NORMALIZATION_CYCLES = 3;
  localparam int MOST_CYCLES = LOOKUP_CYCLES + NORMALIZATION_CYCLES;
  localparam int LOOKUPS = 400;

  logic clk;
  logic rst_n;
  tile_header_t [1:0] tile_header;
  post_t [1:0] height_offset;
  logic [1:0][15:0] height_recip;
  logic [1:0][4:0] height_shift;
  logic [CONTEXTS-1:0] context_slot;
  logic [CONTEXTS-1:0] context_set;
  logic div_valid;
  ctx_t div_ctx;
  quot_t div_lat;
  quot_t div_lon;
  logic read_valid;
  logic read_slot;
  logic [3:0][8:0] read_address;
  logic [3:0] read_half;
  post_t [3:0] bank_post;
  logic height_valid;
  ctx_t height_ctx;
  norm_t height_h;
  logic height_norm_sat;
  logic height_clamped;
  logic height_void_post;
  logic write_valid;
  logic write_slot;
  logic write_row_parity;
  logic [8:0] write_address;
  logic write_half;
  logic [31:0] write_data;

  terrain_lookup u_lookup (.*);
  tile_memory u_memory (.*);

  rpc_model model;
  int failures;
  int most;
  int most_lookup;
  int fewest;
  longint cycle;

  initial begin
    clk = 0;
    forever #4.1665 clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  task automatic write_tile(bit slot);
    for (int k = 0; k < 2048; k++) begin
      int row = k / 32;
      logic [31:0] data;
      data[15:0] = ($urandom_range(0, 99) < 3) ? 16'h8000 : 16'($urandom_range(0, 3000) - 500);
      data[31:16] = ($urandom_range(0, 99) < 3) ? 16'h8000 : 16'($urandom_range(0, 3000) - 500);
      model.write_posts(slot, k, data);
      @(negedge clk);
      write_valid = 1;
      write_slot = slot;
      write_row_parity = row[0];
      write_address = 9'(16 * (row >> 1) + (k % 32) / 2);
      write_half = (k % 32) % 2;
      write_data = data;
    end
    @(negedge clk);
    write_valid = 0;
  endtask

  task automatic lookup(ctx_t context_number, quot_t lat, quot_t lon);
    bit slot = context_slot[context_number];
    bit set = context_set[context_number];
    bit norm_sat = 0, clamped = 0, void_post = 0;
    longint rp, cp, r, c, fr, fc, p00, p01, p10, p11, hq, h;
    longint start;
    int cycles;
    int lookup_cycles;

    rp = tile_position(longint'(lat), tile_header[slot].row_offset, tile_header[slot].row_scale, clamped);
    cp = tile_position(longint'(lon), tile_header[slot].col_offset, tile_header[slot].col_scale, clamped);
    r = rp >> 8;
    fr = rp & 255;
    c = cp >> 8;
    fc = cp & 255;
    p00 = model.post(slot, int'(r), int'(c));
    p01 = model.post(slot, int'(r), int'(c + 1));
    p10 = model.post(slot, int'(r + 1), int'(c));
    p11 = model.post(slot, int'(r + 1), int'(c + 1));
    if (p00 == -32768 || p01 == -32768 || p10 == -32768 || p11 == -32768) begin
      void_post = 1;
      hq = longint'(height_offset[set]) <<< 16;
    end else begin
      hq = interpolate(p00, p01, p10, p11, fr, fc);
    end
    h = normalize_height(hq, height_offset[set], height_recip[set], height_shift[set], norm_sat);

    @(negedge clk);
    div_valid = 1;
    div_ctx = context_number;
    div_lat = lat;
    div_lon = lon;
    @(posedge clk);
    start = cycle;
    @(negedge clk);
    div_valid = 0;
    div_lat = quot_t'($urandom);
    div_lon = quot_t'($urandom);
    // interpolated height inside the unit, before the height normalization
    do
      @(posedge clk);
    while (!u_lookup.stage_valid[LOOKUP_CYCLES] && cycle - start < 40);
    lookup_cycles = int'(cycle - start);
    if (lookup_cycles > most_lookup)
      most_lookup = lookup_cycles;
    if (longint'(u_lookup.height_fixed) != hq) begin
      failures++;
      $display("FAIL lat %0d lon %0d: interpolated height %0d after %0d cycles, expected %0d", lat, lon,
               u_lookup.height_fixed, lookup_cycles, hq);
    end
    do
      @(posedge clk);
    while (!height_valid && cycle - start < 40);
    cycles = int'(cycle - start);
    if (!height_valid) begin
      failures++;
      $display("FAIL no height within 40 cycles");
      return;
    end
    if (cycles > most)
      most = cycles;
    if (cycles < fewest)
      fewest = cycles;
    if (height_ctx !== context_number || longint'(height_h) != h || height_norm_sat !== norm_sat
        || height_clamped !== clamped || height_void_post !== void_post) begin
      failures++;
      $display("FAIL lat %0d lon %0d slot %0d set %0d: context %0d h %0d flags %b%b%b, expected context %0d h %0d flags %b%b%b",
               lat, lon, slot, set, height_ctx, height_h, height_void_post, height_clamped, height_norm_sat,
               context_number, h, void_post, clamped, norm_sat);
    end
  endtask

  initial begin
    model = new(0);
    failures = 0;
    most = 0;
    most_lookup = 0;
    fewest = 1000;
    cycle = 0;
    rst_n = 0;
    div_valid = 0;
    div_ctx = '0;
    div_lat = '0;
    div_lon = '0;
    write_valid = 0;
    write_slot = 0;
    write_row_parity = 0;
    write_address = '0;
    write_half = 0;
    write_data = '0;
    tile_header[0] = '{set: 1'b0, row_offset: -24'sd4194304, col_offset: -24'sd4000000, row_scale: 16'd496,
                       col_scale: 16'd480};
    tile_header[1] = '{set: 1'b1, row_offset: -24'sd2097152, col_offset: 24'sd0, row_scale: 16'd1000,
                       col_scale: 16'd3000};
    model.header[0] = {tile_header[0].set, tile_header[0].row_offset, tile_header[0].col_offset,
                       tile_header[0].row_scale, tile_header[0].col_scale};
    model.header[1] = {tile_header[1].set, tile_header[1].row_offset, tile_header[1].col_offset,
                       tile_header[1].row_scale, tile_header[1].col_scale};
    height_offset[0] = 16'sd500;
    height_recip[0] = 16'd33554;
    height_shift[0] = 5'd24;
    height_offset[1] = -16'sd120;
    height_recip[1] = 16'd60000;
    height_shift[1] = 5'd20;
    context_slot = 4'b1010;
    context_set = 4'b0110;
    repeat (4) @(posedge clk);
    rst_n = 1;
    write_tile(0);
    write_tile(1);
    repeat (4) @(posedge clk);

    for (int n = 0; n < LOOKUPS; n++) begin
      quot_t lat = quot_t'($urandom_range(0, 9000000) - 4500000);
      quot_t lon = quot_t'($urandom_range(0, 9000000) - 4500000);
      if (n % 10 == 0)
        lat = quot_t'($urandom);
      if (n % 10 == 1)
        lon = (n % 20 == 1) ? 24'h7fffff : 24'h800000;
      lookup(ctx_t'(n % 4), lat, lon);
      repeat (n % 3) @(posedge clk);
    end

    $display("lookup and height normalization %0d to %0d cycles over %0d lookups, limit %0d + %0d", fewest, most,
             LOOKUPS, LOOKUP_CYCLES, NORMALIZATION_CYCLES);
    $display("lookup alone %0d cycles at most, limit %0d", most_lookup, LOOKUP_CYCLES);
    if (most_lookup > LOOKUP_CYCLES) begin
      failures++;
      $display("FAIL lookup alone takes %0d cycles", most_lookup);
    end
    if (most > MOST_CYCLES) begin
      failures++;
      $display("FAIL lookup latency %0d cycles", most);
    end
    if (failures == 0)
      $display("LOOKUP LATENCY PASS");
    else
      $error("LOOKUP LATENCY FAIL: %0d", failures);
    $finish;
  end
endmodule
