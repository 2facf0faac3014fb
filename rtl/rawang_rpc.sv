// Rawang-RPC: terrain-corrected RPC geolocation of image points
import rawang_pkg::*;

module rawang_rpc (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  // points
  input  logic        pt_tvalid,
  output logic        pt_tready,
  input  logic [63:0] pt_tdata,
  input  logic        pt_tlast,
  // tile loads
  input  logic        tl_tvalid,
  output logic        tl_tready,
  input  logic [31:0] tl_tdata,
  input  logic        tl_tlast,
  // results
  output logic        rs_tvalid,
  input  logic        rs_tready,
  output logic [63:0] rs_tdata,
  output logic [3:0]  rs_tuser,
  // configuration
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  // scan, stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic                 core_rst_n;
  logic                 slave_rst_n;

  // configuration
  logic                 access_request;
  logic [11:2]          access_address;
  logic [31:0]          access_wdata;
  logic [3:0]           access_wstrb;
  logic                 access_write;
  logic                 access_ack;
  logic                 access_link;
  logic                 access_error;
  logic [31:0]          access_rdata;
  logic                 run;
  logic                 active_set;
  set_const_t [1:0]     set_const;
  pixel_t [1:0]         line_offset;
  logic [1:0][15:0]     line_recip;
  logic [1:0][4:0]      line_shift;
  pixel_t [1:0]         sample_offset;
  logic [1:0][15:0]     sample_recip;
  logic [1:0][4:0]      sample_shift;
  post_t [1:0]          height_offset;
  logic [1:0][15:0]     height_recip;
  logic [1:0][4:0]      height_shift;
  logic                 coef_req;
  logic                 coef_write;
  logic [1:0]           coef_poly;
  logic                 coef_set;
  logic [4:0]           coef_term;
  mant_t                coef_wdata;
  logic                 coef_done;
  mant_t                coef_rdata;

  // tiles
  logic                 tile_current;
  logic                 current_slot;
  logic                 current_set;
  logic                 tile_pending;
  tile_header_t [1:0]   tile_header;
  logic                 tile_error;
  logic                 tile_retire;
  logic                 write_valid;
  logic                 write_slot;
  logic                 write_row_parity;
  logic [8:0]           write_address;
  logic                 write_half;
  logic [31:0]          write_data;
  logic                 read_valid;
  logic                 read_slot;
  logic [3:0][8:0]      read_address;
  logic [3:0]           read_half;
  post_t [3:0]          bank_post;

  // points
  logic                 point_accept;
  logic                 accept_slot;
  logic                 accept_set;
  logic                 admit_valid;
  logic                 admit_ready;
  norm_t                admit_s;
  norm_t                admit_l;
  tag_t                 admit_tag;
  logic                 admit_set;
  logic                 admit_slot;
  logic                 admit_norm_sat;
  logic [CONTEXTS-1:0]  context_slot;
  logic [CONTEXTS-1:0]  context_set;
  logic [1:0][3:0]      slot_use;
  logic [1:0][3:0]      set_use;

  // jobs
  logic                 job_valid;
  logic                 job_ready;
  ctx_t                 job_ctx;
  logic                 job_set;
  norm_t                job_s;
  norm_t                job_l;
  norm_t                job_h;
  logic                 div_valid;
  ctx_t                 div_ctx;
  quot_t                div_lat;
  quot_t                div_lon;
  logic                 div_range_sat;
  logic                 height_valid;
  ctx_t                 height_ctx;
  norm_t                height_h;
  logic                 height_norm_sat;
  logic                 height_clamped;
  logic                 height_void_post;

  // map and results
  logic                 map_valid;
  logic                 map_ready;
  quot_t                map_lat;
  quot_t                map_lon;
  logic                 map_set;
  logic                 map_slot;
  tag_t                 map_tag;
  status_t              map_status;
  logic                 res_valid;
  logic                 res_ready;
  grid_t                res_x;
  grid_t                res_y;
  tag_t                 res_tag;
  status_t              res_status;
  logic                 res_set;
  logic                 res_slot;
  logic                 result_enter;
  logic                 result_leave;

  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (slave_rst_n)
  );

  // configuration
  config_slave u_config_slave (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (slave_rst_n),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .access_request (access_request),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_write   (access_write),
    .access_ack     (access_ack),
    .access_link    (access_link),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  config_registers u_config_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .access_request (access_request),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_write   (access_write),
    .access_ack     (access_ack),
    .access_link    (access_link),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .run            (run),
    .active_set     (active_set),
    .set_const      (set_const),
    .tile_current   (tile_current),
    .current_slot   (current_slot),
    .current_set    (current_set),
    .tile_pending   (tile_pending),
    .tile_error     (tile_error),
    .slot_use       (slot_use),
    .set_use        (set_use),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_poly      (coef_poly),
    .coef_set       (coef_set),
    .coef_term      (coef_term),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata)
  );

  for (genvar set = 0; set < 2; set++) begin : g_set_fields
    assign line_offset[set] = set_const[set].line_offset;
    assign line_recip[set] = set_const[set].line_recip;
    assign line_shift[set] = set_const[set].line_shift;
    assign sample_offset[set] = set_const[set].sample_offset;
    assign sample_recip[set] = set_const[set].sample_recip;
    assign sample_shift[set] = set_const[set].sample_shift;
    assign height_offset[set] = set_const[set].height_offset;
    assign height_recip[set] = set_const[set].height_recip;
    assign height_shift[set] = set_const[set].height_shift;
  end

  // points
  point_input u_point_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
`ifdef RAWANG_LP
    .scan_mode      (scan_mode),
`endif
    .pt_tvalid      (pt_tvalid),
    .pt_tready      (pt_tready),
    .pt_tdata       (pt_tdata),
    .pt_tlast       (pt_tlast),
    .run            (run),
    .active_set     (active_set),
    .tile_current   (tile_current),
    .current_slot   (current_slot),
    .current_set    (current_set),
    .point_accept   (point_accept),
    .accept_slot    (accept_slot),
    .accept_set     (accept_set),
    .tile_retire    (tile_retire),
    .line_offset    (line_offset),
    .line_recip     (line_recip),
    .line_shift     (line_shift),
    .sample_offset  (sample_offset),
    .sample_recip   (sample_recip),
    .sample_shift   (sample_shift),
    .admit_valid    (admit_valid),
    .admit_ready    (admit_ready),
    .admit_s        (admit_s),
    .admit_l        (admit_l),
    .admit_tag      (admit_tag),
    .admit_set      (admit_set),
    .admit_slot     (admit_slot),
    .admit_norm_sat (admit_norm_sat)
  );

  point_context u_point_context (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .point_accept     (point_accept),
    .accept_slot      (accept_slot),
    .accept_set       (accept_set),
    .admit_valid      (admit_valid),
    .admit_ready      (admit_ready),
    .admit_s          (admit_s),
    .admit_l          (admit_l),
    .admit_tag        (admit_tag),
    .admit_set        (admit_set),
    .admit_slot       (admit_slot),
    .admit_norm_sat   (admit_norm_sat),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_ctx          (job_ctx),
    .job_set          (job_set),
    .job_s            (job_s),
    .job_l            (job_l),
    .job_h            (job_h),
    .div_valid        (div_valid),
    .div_ctx          (div_ctx),
    .div_lat          (div_lat),
    .div_lon          (div_lon),
    .div_range_sat    (div_range_sat),
    .height_valid     (height_valid),
    .height_ctx       (height_ctx),
    .height_h         (height_h),
    .height_norm_sat  (height_norm_sat),
    .height_clamped   (height_clamped),
    .height_void_post (height_void_post),
    .context_slot     (context_slot),
    .context_set      (context_set),
    .map_valid        (map_valid),
    .map_ready        (map_ready),
    .map_lat          (map_lat),
    .map_lon          (map_lon),
    .map_set          (map_set),
    .map_slot         (map_slot),
    .map_tag          (map_tag),
    .map_status       (map_status),
    .result_enter     (result_enter),
    .result_set       (res_set),
    .result_slot      (res_slot),
    .result_leave     (result_leave),
    .slot_use         (slot_use),
    .set_use          (set_use)
  );

  // polynomials and dividers
  evaluator u_evaluator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .set_const     (set_const),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_ctx       (job_ctx),
    .job_set       (job_set),
    .job_s         (job_s),
    .job_l         (job_l),
    .job_h         (job_h),
    .div_valid     (div_valid),
    .div_ctx       (div_ctx),
    .div_lat       (div_lat),
    .div_lon       (div_lon),
    .div_range_sat (div_range_sat),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_poly     (coef_poly),
    .coef_set      (coef_set),
    .coef_term     (coef_term),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata)
  );

  // elevation
  terrain_lookup u_terrain_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
`ifdef RAWANG_LP
    .scan_mode        (scan_mode),
`endif
    .tile_header      (tile_header),
    .height_offset    (height_offset),
    .height_recip     (height_recip),
    .height_shift     (height_shift),
    .context_slot     (context_slot),
    .context_set      (context_set),
    .div_valid        (div_valid),
    .div_ctx          (div_ctx),
    .div_lat          (div_lat),
    .div_lon          (div_lon),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_address     (read_address),
    .read_half        (read_half),
    .bank_post        (bank_post),
    .height_valid     (height_valid),
    .height_ctx       (height_ctx),
    .height_h         (height_h),
    .height_norm_sat  (height_norm_sat),
    .height_clamped   (height_clamped),
    .height_void_post (height_void_post)
  );

  tile_memory u_tile_memory (
    .clk              (clk),
`ifdef RAWANG_LP
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
`endif
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_address     (read_address),
    .read_half        (read_half),
    .bank_post        (bank_post),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_row_parity (write_row_parity),
    .write_address    (write_address),
    .write_half       (write_half),
    .write_data       (write_data)
  );

  tile_loader u_tile_loader (
    .clk              (clk),
    .rst_n            (core_rst_n),
`ifdef RAWANG_LP
    .scan_mode        (scan_mode),
`endif
    .tl_tvalid        (tl_tvalid),
    .tl_tready        (tl_tready),
    .tl_tdata         (tl_tdata),
    .tl_tlast         (tl_tlast),
    .slot_use         (slot_use),
    .tile_retire      (tile_retire),
    .tile_current     (tile_current),
    .current_slot     (current_slot),
    .current_set      (current_set),
    .tile_pending     (tile_pending),
    .tile_header      (tile_header),
    .tile_error       (tile_error),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_row_parity (write_row_parity),
    .write_address    (write_address),
    .write_half       (write_half),
    .write_data       (write_data)
  );

  // grid map and results
  grid_map u_grid_map (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .set_const  (set_const),
    .map_valid  (map_valid),
    .map_ready  (map_ready),
    .map_lat    (map_lat),
    .map_lon    (map_lon),
    .map_set    (map_set),
    .map_slot   (map_slot),
    .map_tag    (map_tag),
    .map_status (map_status),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_x      (res_x),
    .res_y      (res_y),
    .res_tag    (res_tag),
    .res_status (res_status),
    .res_set    (res_set),
    .res_slot   (res_slot)
  );

  assign result_enter = res_valid && res_ready;
  assign result_leave = rs_tvalid && rs_tready;

  result_output u_result_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
`ifdef RAWANG_LP
    .scan_mode  (scan_mode),
`endif
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_x      (res_x),
    .res_y      (res_y),
    .res_tag    (res_tag),
    .res_status (res_status),
    .rs_tvalid  (rs_tvalid),
    .rs_tready  (rs_tready),
    .rs_tdata   (rs_tdata),
    .rs_tuser   (rs_tuser)
  );

endmodule
