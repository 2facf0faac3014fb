// Rawang-RPC shared parameters, number formats and unit interfaces
package rawang_pkg;

  // evaluator size: 4 lanes (one polynomial each) or 2 lanes (two polynomials each);
  // two lanes give the cell count nearest the planned size (see the trial synthesis record)
  parameter int LANES = 2;
  localparam int TERMS = 20;
  localparam int JOB_CYCLES = TERMS * 4 / LANES;
  localparam int ITERATIONS = 4;
  localparam int CONTEXTS = 4;

  // number formats
  typedef logic [23:0] pixel_t;          // line or sample, unsigned, 4 fraction bits
  typedef logic signed [17:0] norm_t;    // normalized line, sample or height, 16 fraction bits
  typedef logic signed [19:0] mono_t;    // monomial, 16 fraction bits
  typedef logic signed [17:0] mant_t;    // coefficient mantissa, 17 fraction bits
  typedef logic signed [5:0] exp_t;      // coefficient exponent, one per polynomial
  typedef logic signed [41:0] acc_t;     // polynomial accumulator, 33 fraction bits
  typedef logic signed [23:0] quot_t;    // normalized latitude or longitude, 22 fraction bits
  typedef logic signed [15:0] post_t;    // elevation post in metres
  typedef logic signed [23:0] grid_t;    // grid coordinate
  typedef logic [15:0] tag_t;
  typedef logic [1:0] ctx_t;

  localparam post_t VOID_POST = 16'sh8000;

  // polynomial numbers, also the coefficient window's POLY field
  localparam logic [1:0] POLY_LAT_NUM = 2'd0;
  localparam logic [1:0] POLY_LAT_DEN = 2'd1;
  localparam logic [1:0] POLY_LON_NUM = 2'd2;
  localparam logic [1:0] POLY_LON_DEN = 2'd3;

  // status of a point, sticky over its iterations, leaves in rs_tuser
  typedef struct packed {
    logic void_post;   // rs_tuser[3]
    logic clamped;     // rs_tuser[2]
    logic range_sat;   // rs_tuser[1]: quotient or grid coordinate saturated
    logic norm_sat;    // rs_tuser[0]: line, sample or height normalization saturated
  } status_t;

  // constants of one coefficient set, held in config_registers
  typedef struct packed {
    pixel_t line_offset;
    logic [15:0] line_recip;
    logic [4:0] line_shift;
    pixel_t sample_offset;
    logic [15:0] sample_recip;
    logic [4:0] sample_shift;
    post_t height_offset;
    logic [15:0] height_recip;
    logic [4:0] height_shift;
    exp_t lat_num_exp;
    exp_t lat_den_exp;
    exp_t lon_num_exp;
    exp_t lon_den_exp;
    logic [4:0] map_shift_x;
    logic [4:0] map_shift_y;
    logic [5:0][23:0] map_x;   // A0..A5
    logic [5:0][23:0] map_y;   // B0..B5
  } set_const_t;

  // tile header of one slot, held in tile_loader
  typedef struct packed {
    logic set;
    logic signed [23:0] row_offset;
    logic signed [23:0] col_offset;
    logic [15:0] row_scale;
    logic [15:0] col_scale;
  } tile_header_t;

endpackage
