// Reference model arithmetic against values worked by hand from the specification
module rpc_model_check;
  import rpc_model_pkg::*;

  int failures = 0;

  task automatic expect_value(string name, longint actual, longint expected, bit flag, bit expected_flag);
    if (actual != expected || flag != expected_flag) begin
      failures++;
      $display("FAIL %s: %0d flag %0d, expected %0d flag %0d", name, actual, flag, expected, expected_flag);
    end
  endtask

  initial begin
    bit flag;
    longint m[20];
    longint value;
    logic [19:0][17:0] c;
    logic [5:0][23:0] a;

    // normalization
    flag = 0;
    value = normalize_pixel(24'(33000 * 16), 24'(15000 * 16), 16'd35791, 5'd17, flag);
    expect_value("line 33,000 px", value, 78642, flag, 0);
    flag = 0;
    value = normalize_pixel(24'hffffff, 24'd128000, 16'd33554, 5'd16, flag);
    expect_value("line at the top of its range", value, 131071, flag, 1);
    flag = 0;
    value = normalize_pixel(24'd0, 24'd128000, 16'd33554, 5'd16, flag);
    expect_value("line 0 rounds down", value, -65536, flag, 0);
    flag = 0;
    value = normalize_height(longint'(1200) <<< 16, 16'sd500, 16'd33554, 5'd24, flag);
    expect_value("height 1,200 m", value, 91749, flag, 0);
    flag = 0;
    value = normalize_height(longint'(9000) <<< 16, 16'sd500, 16'd33554, 5'd24, flag);
    expect_value("height 9,000 m", value, 131071, flag, 1);

    // monomials
    monomials(longint'(98304), longint'(-49152), longint'(32768), m);
    expect_value("s l", m[4], -73728, 0, 0);
    expect_value("s^2", m[7], 147456, 0, 0);
    expect_value("s l h", m[10], -36864, 0, 0);
    expect_value("s^3", m[11], 221184, 0, 0);
    monomials(longint'(3), longint'(-5), longint'(0), m);
    expect_value("s l rounds down", m[4], -1, 0, 0);
    monomials(longint'(-131072), longint'(-131072), longint'(-131072), m);
    expect_value("s l h at -2", m[10], -524288, 0, 0);
    expect_value("h^3 at -2", m[19], -524288, 0, 0);

    // polynomial with the constant term aligned
    c = '0;
    c[0] = 18'd65536;
    c[1] = 18'h3ffff;
    monomials(longint'(1000), longint'(0), longint'(0), m);
    expect_value("constant and s", polynomial(c, m), (longint'(65536) <<< 16) - 1000, 0, 0);

    // division
    flag = 0;
    value = divide(longint'(3) <<< 33, longint'(1) <<< 33, 0, 0, flag);
    expect_value("3 / 1", value, 8388607, flag, 1);
    flag = 0;
    value = divide(longint'(1) <<< 32, longint'(1) <<< 33, 0, 0, flag);
    expect_value("0.5 / 1", value, 2097152, flag, 0);
    flag = 0;
    value = divide(longint'(1) <<< 32, longint'(1) <<< 33, 1, 0, flag);
    expect_value("0.5 / 1 with en 1", value, 4194304, flag, 0);
    flag = 0;
    value = divide(-(longint'(1) <<< 32), longint'(1) <<< 33, 0, 0, flag);
    expect_value("-0.5 / 1", value, -2097152, flag, 0);
    flag = 0;
    value = divide(longint'(1) <<< 32, -(longint'(1) <<< 33), 0, 0, flag);
    expect_value("0.5 / -1", value, -2097152, flag, 0);
    flag = 0;
    value = divide(-1, 0, 0, 0, flag);
    expect_value("-1 / 0", value, -8388607, flag, 1);
    flag = 0;
    value = divide(0, 0, 0, 0, flag);
    expect_value("0 / 0", value, 8388607, flag, 1);
    flag = 0;
    value = divide(1, 3, 0, 0, flag);
    expect_value("1 / 3", value, 1398101, flag, 0);
    flag = 0;
    value = divide(-1, 3, 0, 0, flag);
    expect_value("-1 / 3", value, -1398101, flag, 0);
    flag = 0;
    value = divide(-1, -3, 0, 0, flag);
    expect_value("-1 / -3", value, 1398101, flag, 0);
    flag = 0;
    value = divide(1, 1, 31, -32, flag);
    expect_value("exponents 31 and -32", value, 8388607, flag, 1);
    flag = 0;
    value = divide((longint'(1) <<< 41) - 1, 1, -32, 31, flag);
    expect_value("exponents -32 and 31", value, 0, flag, 0);
    flag = 0;
    value = divide((longint'(1) <<< 23) - 1, longint'(1) <<< 22, 0, 0, flag);
    expect_value("largest quotient", value, 8388607, flag, 0);
    flag = 0;
    value = divide(longint'(1) <<< 23, longint'(1) <<< 22, 0, 0, flag);
    expect_value("one past it", value, 8388607, flag, 1);

    // tile position and interpolation
    flag = 0;
    value = tile_position(longint'(1) <<< 21, 24'hc00000, 16'd496, flag);
    expect_value("row of latitude 0.5", value, 11904, flag, 0);
    flag = 0;
    value = tile_position(-(longint'(1) <<< 23), 24'h0, 16'd496, flag);
    expect_value("row below the tile", value, 0, flag, 1);
    flag = 0;
    value = tile_position(longint'(16127 * 64), 24'h0, 16'd4096, flag);
    expect_value("last row inside", value, 16127, flag, 0);
    flag = 0;
    value = tile_position(longint'(16128 * 64), 24'h0, 16'd4096, flag);
    expect_value("row past the tile", value, 16127, flag, 1);
    expect_value("bilinear", interpolate(100, 200, 300, 400, 128, 64), longint'(225) <<< 16, 0, 0);
    expect_value("bilinear on a post", interpolate(-32767, 200, 300, 400, 0, 0), longint'(-32767) <<< 16, 0, 0);

    // grid map
    a[0] = 24'd10;
    a[1] = 24'd1000;
    a[2] = 24'd2000;
    a[3] = 24'd4000;
    a[4] = 24'd8000;
    a[5] = 24'd16000;
    flag = 0;
    value = map_axis(longint'(1) <<< 21, -(longint'(1) <<< 20), a, 5'd22, flag);
    expect_value("map", value, 2510, flag, 0);
    a = '0;
    a[1] = 24'h7fffff;
    flag = 0;
    value = map_axis(longint'(8388607), 0, a, 5'd0, flag);
    expect_value("map high", value, 8388607, flag, 1);
    flag = 0;
    value = map_axis(-longint'(8388608), 0, a, 5'd0, flag);
    expect_value("map low", value, -8388608, flag, 1);

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $error("MODEL CHECK FAIL: %0d", failures);
    $finish;
  end
endmodule
