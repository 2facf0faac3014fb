// Procedural coefficient sets, tiles and points for the testbench
package rpc_stimulus_pkg;
  import rpc_model_pkg::*;

  class rpc_scene;

    set_t set_value[2];
    logic [17:0] set_mantissa[2][4][20];
    logic [15:0] tile_post[64][64];
    logic [15:0] next_tag;

    function new();
      next_tag = 16'h0100;
      for (int set = 0; set < 2; set++) begin
        set_value[set] = '0;
        for (int poly = 0; poly < 4; poly++)
          for (int term = 0; term < 20; term++)
            set_mantissa[set][poly][term] = 18'h0;
      end
      for (int row = 0; row < 64; row++)
        for (int column = 0; column < 64; column++) begin
          /*verilator unroll_disable*/
          tile_post[row][column] = 16'h0;
        end
    endfunction

    static function logic [11:0] constant_address(int set, int offset);
      return 12'(12'h100 + 12'h80 * set + offset);
    endfunction

    static function logic [11:0] mantissa_address(int set, int poly, int term);
      return 12'(12'h800 + 12'h100 * poly + 12'h80 * set + 4 * term);
    endfunction

    function logic [17:0] mantissa_of(real value);
      return 18'($rtoi(value * 131072.0));
    endfunction

    function real spread(real width);
      return width * (real'($urandom_range(0, 20000)) - 10000.0) / 10000.0;
    endfunction

    // style 0 ordinary, 1 strong terrain, 2 latitude denominator through zero, 3 and 4 extreme exponents,
    // 5 offsets far off the image and a saturating x, 6 random mantissas and exponents
    function void make_set(int set, int style);
      set_t value;
      real c[4][20];
      int exponent[4];
      value = '0;
      if (set == 0) begin
        value.line_offset = 24'(8000 * 16);
        value.line_recip = 16'd33554;
        value.line_shift = 5'd16;
        value.sample_offset = 24'(6000 * 16);
        value.sample_recip = 16'd44739;
        value.sample_shift = 5'd16;
        value.height_offset = 16'sd500;
        value.height_recip = 16'd33554;
        value.height_shift = 5'd24;
      end else begin
        value.line_offset = 24'(10000 * 16 + 5);
        value.line_recip = 16'd53687;
        value.line_shift = 5'd17;
        value.sample_offset = 24'(5000 * 16 + 9);
        value.sample_recip = 16'd53687;
        value.sample_shift = 5'd16;
        value.height_offset = -16'sd120;
        value.height_recip = 16'd20972;
        value.height_shift = 5'd24;
      end

      for (int poly = 0; poly < 4; poly++)
        for (int term = 0; term < 20; term++)
          c[poly][term] = spread(poly % 2 == 0 ? 0.004 : 0.003);
      c[0][0] = 0.02 + spread(0.01);
      c[0][1] = 0.03 + spread(0.01);
      c[0][2] = 0.85 + spread(0.02);
      c[0][3] = (style == 1 ? 0.3 : 0.06) + spread(0.01);
      c[2][0] = -0.01 + spread(0.01);
      c[2][1] = 0.8 + spread(0.02);
      c[2][2] = -0.04 + spread(0.01);
      c[2][3] = (style == 1 ? -0.25 : 0.07) + spread(0.01);
      c[1][0] = 1.0;
      c[3][0] = 1.0;
      // the two sets differ in exponent difference, so a point read with the other set's exponents is wrong
      exponent[0] = set;
      exponent[1] = 1 - set;
      exponent[2] = 0;
      exponent[3] = 1 - set;
      if (style == 1)
        for (int term = 4; term < 20; term++) begin
          c[0][term] = spread(0.03);
          c[2][term] = spread(0.03);
        end
      if (style == 2) begin
        for (int term = 0; term < 20; term++) begin
          c[0][term] = 0.0;
          c[1][term] = 0.0;
        end
        c[0][0] = 0.25;
        c[1][2] = 0.5;
        exponent[0] = 0;
        exponent[1] = 0;
      end
      if (style == 3) begin
        exponent[0] = 31;
        exponent[1] = -32;
        exponent[2] = -32;
        exponent[3] = 31;
      end
      if (style == 4) begin
        exponent[0] = -32;
        exponent[1] = 31;
        exponent[2] = 31;
        exponent[3] = -32;
      end

      // mantissas keep the polynomial's value whatever its exponent
      for (int poly = 0; poly < 4; poly++) begin
        int e = (style >= 2 && style <= 4) ? 0 : exponent[poly];
        for (int term = 0; term < 20; term++)
          set_mantissa[set][poly][term] = mantissa_of(c[poly][term] / real'(1 << e));
        value.exponent[poly] = 6'(exponent[poly]);
      end
      if (style == 6)
        for (int poly = 0; poly < 4; poly++) begin
          value.exponent[poly] = 6'($urandom_range(0, 6) - 3);
          for (int term = 0; term < 20; term++)
            set_mantissa[set][poly][term] = 18'($urandom);
        end

      value.map_shift_x = 5'd22;
      value.map_shift_y = 5'd21;
      value.map_x[0] = 24'(1234);
      value.map_x[1] = 24'(1000000 + $urandom_range(0, 5000));
      value.map_x[2] = 24'(20000);
      value.map_x[3] = 24'(-5000);
      value.map_x[4] = 24'(3000);
      value.map_x[5] = 24'(1000);
      value.map_y[0] = 24'(-777);
      value.map_y[1] = 24'(-30000);
      value.map_y[2] = 24'(900000 + $urandom_range(0, 5000));
      value.map_y[3] = 24'(4000);
      value.map_y[4] = 24'(-2000);
      value.map_y[5] = 24'(500);
      if (style == 5) begin
        value.line_offset = 24'hf00000;
        value.sample_offset = 24'hf00000;
        value.map_shift_x = 5'd0;
        value.map_x[1] = 24'h7fffff;
      end
      set_value[set] = value;
    endfunction

    // the writes that program one set, with bits outside the fields set in some words
    function void set_writes(int set, ref logic [11:0] address[$], ref logic [31:0] data[$]);
      set_t value = set_value[set];
      for (int offset = 0; offset <= 'h4c; offset += 4) begin
        logic [31:0] word;
        case (offset)
          'h00: word = {8'($urandom), value.line_offset};
          'h04: word = {11'h0, value.line_shift, value.line_recip};
          'h08: word = {8'h0, value.sample_offset};
          'h0c: word = {11'($urandom), value.sample_shift, value.sample_recip};
          'h10: word = {16'($urandom), value.height_offset};
          'h14: word = {11'h0, value.height_shift, value.height_recip};
          'h18: word = {2'b0, value.exponent[3], 2'b0, value.exponent[2], 2'b0, value.exponent[1], 2'b0,
                        value.exponent[0]};
          'h1c: word = {19'h0, value.map_shift_y, 3'h0, value.map_shift_x};
          default: word = (offset < 'h38) ? {8'h0, value.map_x[(offset - 'h20) / 4]}
                                          : {8'h0, value.map_y[(offset - 'h38) / 4]};
        endcase
        address.push_back(constant_address(set, offset));
        data.push_back(word);
      end
      for (int poly = 0; poly < 4; poly++)
        for (int term = 0; term < 20; term++) begin
          address.push_back(mantissa_address(set, poly, term));
          data.push_back({{14{set_mantissa[set][poly][term][17]}}, set_mantissa[set][poly][term]});
        end
    endfunction

    // style 0 smooth, 1 with void posts, 2 high terrain, 3 random posts with extremes
    function void make_posts(int style);
      int post = 0;
      while (post < 4096) begin
        int row = post / 64;
        int column = post % 64;
        int height = 200 + 7 * row + 5 * column + (row * column * 13) % 97 + $urandom_range(0, 20);
        if (style == 2)
          height = 20000 + 180 * row + 20 * column + $urandom_range(0, 400);
        if (style == 3)
          height = $urandom_range(0, 65535) - 32768;
        tile_post[row][column] = 16'(height);
        if (style == 1 && $urandom_range(0, 99) < 12)
          tile_post[row][column] = 16'h8000;
        if (style == 1 && row >= 20 && row < 26 && column >= 30 && column < 34)
          tile_post[row][column] = 16'h8000;
        if (style == 2 && $urandom_range(0, 99) < 3)
          tile_post[row][column] = 16'(-32767);
        if (style == 3 && $urandom_range(0, 99) < 5)
          tile_post[row][column] = $urandom_range(0, 1) ? 16'h7fff : 16'h8001;
        post++;
      end
    endfunction

    // One tile stream as beats {sync, last, data}. early > 0 puts TLAST on that beat and stops; late > 0 leaves
    // beat 2,050 without TLAST and ends the stream that many beats later. sync 1 holds the last beat until a point
    // is being taken, sync 2 until a point with pt_tlast is.
    function void tile_beats(ref logic [34:0] beats[$], input bit set, input logic [23:0] row_offset,
                             input logic [23:0] col_offset, input logic [15:0] row_scale,
                             input logic [15:0] col_scale, input int early, input int late, input int sync);
      logic [31:0] words[$];
      words.push_back({set, 7'($urandom), row_offset});
      words.push_back({8'($urandom), col_offset});
      words.push_back({col_scale, row_scale});
      for (int k = 0; k < 2048; k++)
        words.push_back({tile_post[k / 32][2 * (k % 32) + 1], tile_post[k / 32][2 * (k % 32)]});
      for (int k = 0; k < late; k++)
        words.push_back($urandom);
      foreach (words[k]) begin
        bit last = (early > 0) ? (k == early) : (k == words.size() - 1);
        beats.push_back({last ? 2'(sync) : 2'd0, last, words[k]});
        if (early > 0 && k == early)
          break;
      end
    endfunction

    // a tile that covers the ground of an ordinary set
    function void normal_tile(ref logic [34:0] beats[$], input bit set, input int style, input int sync);
      make_posts(style);
      tile_beats(beats, set, 24'(-(1 << 22) + int'($urandom_range(0, 40000)) - 20000),
                 24'(-(1 << 22) + int'($urandom_range(0, 40000)) - 20000), 16'(16 * 30 + $urandom_range(0, 32)),
                 16'(16 * 30 + $urandom_range(0, 32)), 0, 0, sync);
    endfunction

    function logic [23:0] pixel_near(logic [23:0] offset, int width_pixels);
      longint value = longint'(offset) + longint'($urandom_range(0, 2 * width_pixels * 16)) - longint'(width_pixels * 16);
      if (value < 0)
        value = 0;
      return 24'(value);
    endfunction

    // points {last, tag, sample, line} around the image of a set; kind 1 mixes in lines and samples off the
    // image, kind 2 lines at and next to the line offset
    function void points(ref logic [64:0] queue[$], input int count, input bit set, input int kind,
                         input bit last_at_end);
      int width_line = set ? 10000 : 8000;
      int width_sample = set ? 5000 : 6000;
      for (int n = 0; n < count; n++) begin
        logic [23:0] line = pixel_near(set_value[set].line_offset, width_line);
        logic [23:0] sample = pixel_near(set_value[set].sample_offset, width_sample);
        if (kind == 1)
          case (n % 8)
            0: line = 24'h0;
            1: line = 24'hffffff;
            2: sample = 24'hffffff;
            3: sample = 24'h0;
            4: line = set_value[set].line_offset;
            5: line = 24'(set_value[set].line_offset + width_line * 16);
            6: sample = 24'(set_value[set].sample_offset * 3);
            default: ;
          endcase
        if (kind == 2)
          case (n % 6)
            0: line = set_value[set].line_offset;
            1: line = 24'(set_value[set].line_offset + 1);
            2: line = 24'(set_value[set].line_offset - 1);
            3: line = 24'(set_value[set].line_offset + $urandom_range(0, 64));
            default: ;
          endcase
        queue.push_back({last_at_end && n == count - 1, next_tag, sample, line});
        next_tag++;
      end
    endfunction

  endclass

endpackage
