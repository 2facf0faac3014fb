// Bit-accurate reference model of rawang_rpc: arithmetic, registers, tile slots and set use
package rpc_model_pkg;

  localparam longint QUOT_MAX = (longint'(1) << 23) - 1;
  localparam longint POSITION_MAX = 16127;
  localparam logic signed [15:0] VOID_POST = 16'sh8000;

  // status bit positions in rs_tuser
  localparam int NORM_SAT = 0;
  localparam int RANGE_SAT = 1;
  localparam int CLAMPED = 2;
  localparam int VOID = 3;

  // response codes
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef struct packed {
    logic [23:0] line_offset;
    logic [15:0] line_recip;
    logic [4:0] line_shift;
    logic [23:0] sample_offset;
    logic [15:0] sample_recip;
    logic [4:0] sample_shift;
    logic signed [15:0] height_offset;
    logic [15:0] height_recip;
    logic [4:0] height_shift;
    logic [3:0][5:0] exponent;
    logic [4:0] map_shift_x;
    logic [4:0] map_shift_y;
    logic [5:0][23:0] map_x;
    logic [5:0][23:0] map_y;
  } set_t;

  typedef struct packed {
    logic set;
    logic [23:0] row_offset;
    logic [23:0] col_offset;
    logic [15:0] row_scale;
    logic [15:0] col_scale;
  } header_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [23:0] y;
    logic [23:0] x;
    logic [3:0] status;
  } result_t;

  // one point between its acceptance and its result
  typedef struct {
    result_t result;
    bit slot;
    bit set;
    longint accepted;
    longint left;
    bit done;
    logic [23:0] line;
    logic [23:0] sample;
  } point_t;

  // arithmetic

  function automatic longint saturate(longint value, int bits, ref bit flag);
    longint high = (longint'(1) << (bits - 1)) - 1;
    longint low = -(longint'(1) << (bits - 1));
    if (value > high) begin
      flag = 1;
      return high;
    end
    if (value < low) begin
      flag = 1;
      return low;
    end
    return value;
  endfunction

  function automatic longint signed_field(longint value, int bits);
    longint mask = (longint'(1) << bits) - 1;
    longint field = value & mask;
    if (field[bits-1])
      field = field - (longint'(1) << bits);
    return field;
  endfunction

  function automatic longint normalize_pixel(logic [23:0] value, logic [23:0] offset, logic [15:0] recip,
                                             logic [4:0] shift, ref bit flag);
    longint difference = longint'(value) - longint'(offset);
    longint product = difference * longint'(recip);
    return saturate(product >>> shift, 18, flag);
  endfunction

  function automatic longint normalize_height(longint height, logic signed [15:0] offset, logic [15:0] recip,
                                              logic [4:0] shift, ref bit flag);
    longint difference = height - (longint'(offset) <<< 16);
    longint product = difference * longint'(recip);
    return saturate(product >>> shift, 18, flag);
  endfunction

  function automatic void monomials(longint s, longint l, longint h, ref longint m[20]);
    m[0] = 0;
    m[1] = s;
    m[2] = l;
    m[3] = h;
    m[4] = (s * l) >>> 16;
    m[5] = (s * h) >>> 16;
    m[6] = (l * h) >>> 16;
    m[7] = (s * s) >>> 16;
    m[8] = (l * l) >>> 16;
    m[9] = (h * h) >>> 16;
    m[10] = (m[4] * h) >>> 16;
    m[11] = (m[7] * s) >>> 16;
    m[12] = (m[8] * s) >>> 16;
    m[13] = (m[9] * s) >>> 16;
    m[14] = (m[7] * l) >>> 16;
    m[15] = (m[8] * l) >>> 16;
    m[16] = (m[9] * l) >>> 16;
    m[17] = (m[7] * h) >>> 16;
    m[18] = (m[8] * h) >>> 16;
    m[19] = (m[9] * h) >>> 16;
  endfunction

  function automatic longint polynomial(logic [19:0][17:0] c, ref longint m[20]);
    longint acc = signed_field(longint'(c[0]), 18) <<< 16;
    for (int k = 1; k < 20; k++)
      acc += signed_field(longint'(c[k]), 18) * m[k];
    return acc;
  endfunction

  // Q = floor(|N| 2^(22 + en - ed) / |D|), taken in 192 bits straight from the definition
  function automatic longint divide(longint numerator, longint denominator, longint exponent_n, longint exponent_d,
                                    ref bit flag);
    logic [191:0] dividend;
    logic [191:0] divisor;
    logic [191:0] quotient;
    longint shift = 22 + exponent_n - exponent_d;
    bit negative = (numerator < 0) != (denominator < 0);
    longint magnitude;
    longint numerator_magnitude = numerator < 0 ? -numerator : numerator;
    longint denominator_magnitude = denominator < 0 ? -denominator : denominator;
    if (denominator == 0) begin
      flag = 1;
      return numerator < 0 ? -QUOT_MAX : QUOT_MAX;
    end
    dividend = 192'(numerator_magnitude);
    divisor = 192'(denominator_magnitude);
    if (shift >= 0)
      dividend = dividend << shift;
    else
      divisor = divisor << (-shift);
    quotient = dividend / divisor;
    if (quotient > 192'(QUOT_MAX)) begin
      flag = 1;
      magnitude = QUOT_MAX;
    end else begin
      magnitude = longint'(quotient);
    end
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic longint tile_position(longint coordinate, logic [23:0] offset, logic [15:0] scale, ref bit flag);
    longint position = ((coordinate - signed_field(longint'(offset), 24)) * longint'(scale)) >>> 18;
    if (position < 0) begin
      flag = 1;
      return 0;
    end
    if (position > POSITION_MAX) begin
      flag = 1;
      return POSITION_MAX;
    end
    return position;
  endfunction

  function automatic longint interpolate(longint p00, longint p01, longint p10, longint p11, longint fr, longint fc);
    longint top = p00 * (256 - fc) + p01 * fc;
    longint bottom = p10 * (256 - fc) + p11 * fc;
    return top * (256 - fr) + bottom * fr;
  endfunction

  function automatic longint map_axis(longint lat, longint lon, logic [5:0][23:0] a, logic [4:0] shift, ref bit flag);
    longint t[6];
    longint sum;
    t[1] = lat;
    t[2] = lon;
    t[3] = (lat * lon) >>> 22;
    t[4] = (lat * lat) >>> 22;
    t[5] = (lon * lon) >>> 22;
    sum = signed_field(longint'(a[0]), 24) <<< 22;
    for (int k = 1; k < 6; k++)
      sum += signed_field(longint'(a[k]), 24) * t[k];
    return saturate(sum >>> shift, 24, flag);
  endfunction

  class rpc_model;

    // contents of the macros, kept through a core reset
    logic [31:0] bank[2][4][512];
    logic [17:0] mantissa[2][4][20];
    bit mantissa_known[2][4][20];

    // core registers
    set_t sets[2];
    bit run;
    bit active_set;
    bit core_reset_flag;
    bit tile_error;

    // tile slots
    header_t header[2];
    bit current_valid;
    bit current_slot;
    bit pending_valid;
    bit pending_slot;
    bit target_slot;
    int beat;
    bit dropping;
    logic [31:0] header_word[3];

    // points and results
    point_t points[$];
    int first_open;
    int min_latency;
    int results_checked;
    int status_seen[4];
    int errors;
    bit trace;

    function new(int min_latency_cycles);
      min_latency = min_latency_cycles;
      errors = 0;
      results_checked = 0;
      for (int k = 0; k < 4; k++)
        status_seen[k] = 0;
      trace = 0;
      for (int slot = 0; slot < 2; slot++)
        for (int b = 0; b < 4; b++)
          for (int w = 0; w < 512; w++)
            bank[slot][b][w] = 32'h0;
      for (int set = 0; set < 2; set++)
        for (int poly = 0; poly < 4; poly++)
          for (int term = 0; term < 20; term++) begin
            mantissa[set][poly][term] = 18'h0;
            mantissa_known[set][poly][term] = 0;
          end
      points.delete();
      first_open = 0;
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      $display("MISMATCH %s", text);
    endfunction

    // core reset: registers, slots and points in flight
    function void reset_core();
      for (int set = 0; set < 2; set++)
        sets[set] = '0;
      run = 0;
      active_set = 0;
      core_reset_flag = 1;
      tile_error = 0;
      header[0] = '0;
      header[1] = '0;
      current_valid = 0;
      current_slot = 0;
      pending_valid = 0;
      pending_slot = 0;
      target_slot = 0;
      beat = 0;
      dropping = 0;
      for (int k = 0; k < 3; k++)
        header_word[k] = 32'h0;
      for (int n = first_open; n < points.size(); n++)
        if (!points[n].done) begin
          points[n].done = 1;
          points[n].left = -1;
        end
      first_open = points.size();
    endfunction

    // tiles

    function longint post(bit slot, int row, int column);
      int b = 2 * (row % 2) + (column % 2);
      int word = 16 * (row >> 1) + (column >> 2);
      bit half = column[1];
      logic [31:0] data = bank[slot][b][word];
      return signed_field(longint'(half ? data[31:16] : data[15:0]), 16);
    endfunction

    function void write_posts(bit slot, int k, logic [31:0] data);
      int row = k / 32;
      int column = 2 * (k % 32);
      int b = 2 * (row % 2);
      int word = 16 * (row >> 1) + (column >> 2);
      bit half = column[1];
      if (half) begin
        bank[slot][b][word][31:16] = data[15:0];
        bank[slot][b+1][word][31:16] = data[31:16];
      end else begin
        bank[slot][b][word][15:0] = data[15:0];
        bank[slot][b+1][word][15:0] = data[31:16];
      end
    endfunction

    function void tile_beat(logic [31:0] data, bit last);
      if (dropping) begin
        if (last)
          dropping = 0;
        return;
      end
      if (beat < 3)
        header_word[beat] = data;
      else
        write_posts(target_slot, beat - 3, data);
      if (last && beat < 2050) begin
        tile_error = 1;
        beat = 0;
        return;
      end
      if (beat == 2050 && !last) begin
        tile_error = 1;
        beat = 0;
        dropping = 1;
        return;
      end
      if (beat < 2050) begin
        beat++;
        return;
      end
      header[target_slot].set = header_word[0][31];
      header[target_slot].row_offset = header_word[0][23:0];
      header[target_slot].col_offset = header_word[1][23:0];
      header[target_slot].row_scale = header_word[2][15:0];
      header[target_slot].col_scale = header_word[2][31:16];
      if (current_valid) begin
        pending_valid = 1;
        pending_slot = target_slot;
      end else begin
        current_valid = 1;
        current_slot = target_slot;
      end
      target_slot = !target_slot;
      beat = 0;
    endfunction

    function bit in_stream();
      return beat != 0 || dropping;
    endfunction

    // use of slots and sets

    function int use_upper(bit by_set, bit which, longint from_cycle, longint to_cycle);
      int count = 0;
      for (int n = first_open; n < points.size(); n++)
        if ((by_set ? points[n].set : points[n].slot) == which && points[n].accepted <= to_cycle
            && (!points[n].done || points[n].left > from_cycle))
          count++;
      return count;
    endfunction

    function int use_lower(bit by_set, bit which, longint from_cycle, longint to_cycle);
      int count = 0;
      for (int n = first_open; n < points.size(); n++)
        if ((by_set ? points[n].set : points[n].slot) == which && points[n].accepted <= from_cycle
            && to_cycle - points[n].accepted < longint'(min_latency) && !points[n].done)
          count++;
      return count;
    endfunction

    function int in_flight();
      int count = 0;
      for (int n = first_open; n < points.size(); n++)
        if (!points[n].done)
          count++;
      return count;
    endfunction

    // the whole function for one point
    function result_t compute(logic [23:0] line, logic [23:0] sample, logic [15:0] tag, bit slot, bit set_number);
      set_t set = sets[set_number];
      header_t tile = header[slot];
      result_t result;
      bit flags[4];
      longint s, l, h;
      longint m[20];
      longint acc[4];
      longint lat, lon;
      longint rp, cp, r, c, fr, fc;
      longint p00, p01, p10, p11, hq;
      logic [19:0][17:0] c_poly;
      for (int k = 0; k < 4; k++)
        flags[k] = 0;
      l = normalize_pixel(line, set.line_offset, set.line_recip, set.line_shift, flags[NORM_SAT]);
      s = normalize_pixel(sample, set.sample_offset, set.sample_recip, set.sample_shift, flags[NORM_SAT]);
      h = 0;
      lat = 0;
      lon = 0;
      for (int job = 0; job < 4; job++) begin
        /*verilator unroll_disable*/
        monomials(s, l, h, m);
        for (int poly = 0; poly < 4; poly++) begin
          for (int term = 0; term < 20; term++) begin
            /*verilator unroll_disable*/
            c_poly[term] = mantissa[set_number][poly][term];
            if (!mantissa_known[set_number][poly][term])
              fail($sformatf("point tag %0d uses set %0d polynomial %0d term %0d, which was never written",
                             tag, set_number, poly, term));
          end
          acc[poly] = polynomial(c_poly, m);
        end
        lat = divide(acc[0], acc[1], signed_field(longint'(set.exponent[0]), 6),
                     signed_field(longint'(set.exponent[1]), 6), flags[RANGE_SAT]);
        lon = divide(acc[2], acc[3], signed_field(longint'(set.exponent[2]), 6),
                     signed_field(longint'(set.exponent[3]), 6), flags[RANGE_SAT]);
        rp = tile_position(lat, tile.row_offset, tile.row_scale, flags[CLAMPED]);
        cp = tile_position(lon, tile.col_offset, tile.col_scale, flags[CLAMPED]);
        r = rp >> 8;
        fr = rp & 255;
        c = cp >> 8;
        fc = cp & 255;
        p00 = post(slot, int'(r), int'(c));
        p01 = post(slot, int'(r), int'(c + 1));
        p10 = post(slot, int'(r + 1), int'(c));
        p11 = post(slot, int'(r + 1), int'(c + 1));
        if (p00 == -32768 || p01 == -32768 || p10 == -32768 || p11 == -32768) begin
          flags[VOID] = 1;
          hq = longint'(set.height_offset) <<< 16;
        end else begin
          hq = interpolate(p00, p01, p10, p11, fr, fc);
        end
        h = normalize_height(hq, set.height_offset, set.height_recip, set.height_shift, flags[NORM_SAT]);
        if (trace)
          $display("MODEL tag %0d job %0d acc %0d %0d %0d %0d lat %0d lon %0d rp %0d cp %0d hq %0d h %0d flags %b%b%b%b",
                   tag, job, acc[0], acc[1], acc[2], acc[3], lat, lon, rp, cp, hq, h,
                   flags[3], flags[2], flags[1], flags[0]);
      end
      result.tag = tag;
      result.x = 24'(map_axis(lat, lon, set.map_x, set.map_shift_x, flags[RANGE_SAT]));
      result.y = 24'(map_axis(lat, lon, set.map_y, set.map_shift_y, flags[RANGE_SAT]));
      result.status = {flags[VOID], flags[CLAMPED], flags[RANGE_SAT], flags[NORM_SAT]};
      return result;
    endfunction

    // a point transfer; returns 0 when no tile was current
    function bit point_accept(logic [63:0] data, bit last, longint cycle);
      point_t entry;
      if (!current_valid) begin
        fail($sformatf("point tag %0d accepted at cycle %0d with no current tile", data[63:48], cycle));
        return 0;
      end
      entry.slot = current_slot;
      entry.set = header[current_slot].set;
      entry.line = data[23:0];
      entry.sample = data[47:24];
      entry.result = compute(data[23:0], data[47:24], data[63:48], entry.slot, entry.set);
      entry.accepted = cycle;
      entry.left = 0;
      entry.done = 0;
      points.push_back(entry);
      if (last) begin
        current_valid = pending_valid;
        current_slot = pending_slot;
        pending_valid = 0;
      end
      return 1;
    endfunction

    // a result transfer, checked against the oldest point in flight
    function void result_leave(logic [63:0] data, logic [3:0] status, longint cycle);
      result_t expected;
      while (first_open < points.size() && points[first_open].done)
        first_open++;
      if (first_open >= points.size()) begin
        fail($sformatf("result tag %0d at cycle %0d with no point in flight", data[63:48], cycle));
        return;
      end
      expected = points[first_open].result;
      if (data[63:48] !== expected.tag || data[47:24] !== expected.y || data[23:0] !== expected.x
          || status !== expected.status)
        fail($sformatf("result at cycle %0d: tag %0d y %0d x %0d status %b, expected tag %0d y %0d x %0d status %b (line %0d sample %0d slot %0d set %0d)",
                       cycle, data[63:48], $signed(data[47:24]), $signed(data[23:0]), status,
                       expected.tag, $signed(expected.y), $signed(expected.x), expected.status,
                       points[first_open].line, points[first_open].sample, points[first_open].slot,
                       points[first_open].set));
      for (int k = 0; k < 4; k++)
        if (expected.status[k])
          status_seen[k]++;
      points[first_open].done = 1;
      points[first_open].left = cycle;
      first_open++;
      results_checked++;
    endfunction

    // registers

    function logic [31:0] status_word();
      logic [31:0] word = 32'h0;
      word[0] = core_reset_flag;
      word[1] = tile_error;
      word[2] = current_valid;
      word[3] = current_valid & current_slot;
      word[4] = current_valid & header[current_slot].set;
      word[5] = pending_valid;
      return word;
    endfunction

    // bits of STATUS that are defined at this moment
    function logic [31:0] status_mask();
      return current_valid ? 32'h3f : 32'h27;
    endfunction

    function bit coefficient_address(logic [11:0] address, ref int poly, ref int set, ref int term);
      if (address < 12'h800 || address >= 12'hc00)
        return 0;
      poly = int'(address[9:8]);
      set = int'(address[7]);
      term = int'(address[6:2]);
      return term < 20;
    endfunction

    function bit constant_address(logic [11:0] address, ref int set, ref int offset);
      if (address < 12'h100 || address >= 12'h200)
        return 0;
      set = address[7];
      offset = {address[6:2], 2'b00};
      return offset <= 'h4c;
    endfunction

    // 0 for unmapped, 1 read-only, 2 writable, 3 set constant or mantissa
    function int kind(logic [11:0] address);
      int poly, set, term, offset;
      logic [11:0] word = {address[11:2], 2'b00};
      if (word == 12'h000 || word == 12'h004)
        return 2;
      if (word == 12'h008)
        return 1;
      if (constant_address(word, set, offset) || coefficient_address(word, poly, set, term))
        return 3;
      return 0;
    endfunction

    function bit set_of(logic [11:0] address);
      return address[7];
    endfunction

    function logic [31:0] constant_read(int set, int offset);
      set_t value = sets[set];
      case (offset)
        'h00: return {8'h0, value.line_offset};
        'h04: return {11'h0, value.line_shift, value.line_recip};
        'h08: return {8'h0, value.sample_offset};
        'h0c: return {11'h0, value.sample_shift, value.sample_recip};
        'h10: return {16'h0, value.height_offset};
        'h14: return {11'h0, value.height_shift, value.height_recip};
        'h18: return {2'b0, value.exponent[3], 2'b0, value.exponent[2], 2'b0, value.exponent[1], 2'b0, value.exponent[0]};
        'h1c: return {19'h0, value.map_shift_y, 3'h0, value.map_shift_x};
        default: begin
          if (offset >= 'h20 && offset <= 'h34)
            return {8'h0, value.map_x[(offset - 'h20) / 4]};
          return {8'h0, value.map_y[(offset - 'h38) / 4]};
        end
      endcase
    endfunction

    function void constant_write(int set, int offset, logic [31:0] data);
      case (offset)
        'h00: sets[set].line_offset = data[23:0];
        'h04: {sets[set].line_shift, sets[set].line_recip} = data[20:0];
        'h08: sets[set].sample_offset = data[23:0];
        'h0c: {sets[set].sample_shift, sets[set].sample_recip} = data[20:0];
        'h10: sets[set].height_offset = data[15:0];
        'h14: {sets[set].height_shift, sets[set].height_recip} = data[20:0];
        'h18: begin
          sets[set].exponent[0] = data[5:0];
          sets[set].exponent[1] = data[13:8];
          sets[set].exponent[2] = data[21:16];
          sets[set].exponent[3] = data[29:24];
        end
        'h1c: begin
          sets[set].map_shift_x = data[4:0];
          sets[set].map_shift_y = data[12:8];
        end
        default: begin
          if (offset >= 'h20 && offset <= 'h34)
            sets[set].map_x[(offset - 'h20) / 4] = data[23:0];
          else
            sets[set].map_y[(offset - 'h38) / 4] = data[23:0];
        end
      endcase
    endfunction

    // Write response: OKAY, SLVERR, or 2'b11 when a point of the set may or may not still count as in use.
    function logic [1:0] write_response(logic [11:0] address, logic [3:0] strobe, longint from_cycle,
                                        longint to_cycle);
      int k = kind(address);
      bit set;
      if (strobe != 4'b1111 || k < 2)
        return SLVERR;
      if (k == 2)
        return OKAY;
      set = set_of(address);
      if (set == active_set || use_lower(1, set, from_cycle, to_cycle) != 0)
        return SLVERR;
      if (use_upper(1, set, from_cycle, to_cycle) != 0)
        return 2'b11;
      return OKAY;
    endfunction

    function void write_apply(logic [11:0] address, logic [31:0] data);
      int poly, set, term, offset;
      logic [11:0] word = {address[11:2], 2'b00};
      if (word == 12'h000) begin
        run = data[0];
        active_set = data[4];
      end else if (word == 12'h004) begin
        if (data[0])
          core_reset_flag = 0;
        if (data[1])
          tile_error = 0;
      end else if (constant_address(word, set, offset)) begin
        constant_write(set, offset, data);
      end else if (coefficient_address(word, poly, set, term)) begin
        mantissa[set][poly][term] = data[17:0];
        mantissa_known[set][poly][term] = 1;
      end
    endfunction

    // Expected read: response, data, and the bits of it that are fixed (0 where the data are not known).
    function void read_expect(logic [11:0] address, ref logic [1:0] response, ref logic [31:0] data,
                              ref logic [31:0] mask);
      int poly, set, term, offset;
      logic [11:0] word = {address[11:2], 2'b00};
      response = OKAY;
      mask = 32'hffffffff;
      if (word == 12'h000) begin
        data = {27'h0, active_set, 3'h0, run};
      end else if (word == 12'h004) begin
        data = status_word();
        mask = status_mask() | 32'hffffffc0;
      end else if (word == 12'h008) begin
        data = 32'h0;
        mask = 32'hffff0000;
      end else if (constant_address(word, set, offset)) begin
        data = constant_read(set, offset);
      end else if (coefficient_address(word, poly, set, term)) begin
        data = {{14{mantissa[set][poly][term][17]}}, mantissa[set][poly][term]};
        if (!mantissa_known[set][poly][term])
          mask = 32'h0;
      end else begin
        response = SLVERR;
        data = 32'h0;
      end
    endfunction

  endclass

endpackage
