// Core end of the configuration handshake and the registers behind it. A request from
// the slave is sampled through a two-stage synchronizer, performed once, and
// acknowledged until the request falls. The link level rises once the core has left
// reset and seen the request low for eight cycles, which is longer than the slave's
// view of the link can lag, so a request that the slave raised before it saw the link
// fall is never performed after a core reset. Mantissa accesses go to the evaluator's
// coefficient port, and all other accesses complete in the decode cycle.
import rawang_pkg::*;

module config_registers (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  // handshake with the slave
  input  logic               access_request,
  input  logic [11:2]        access_address,
  input  logic [31:0]        access_wdata,
  input  logic [3:0]         access_wstrb,
  input  logic               access_write,
  output logic               access_ack,
  output logic               access_link,
  output logic               access_error,
  output logic [31:0]        access_rdata,
  // control and constants
  output logic               run,
  output logic               active_set,
  output set_const_t [1:0]   set_const,
  // status sources
  input  logic               tile_current,
  input  logic               current_slot,
  input  logic               current_set,
  input  logic               tile_pending,
  input  logic               tile_error,
  input  logic [1:0][3:0]    slot_use,
  input  logic [1:0][3:0]    set_use,
  // coefficient port
  output logic               coef_req,
  output logic               coef_write,
  output logic [1:0]         coef_poly,
  output logic               coef_set,
  output logic [4:0]         coef_term,
  output mant_t              coef_wdata,
  input  logic               coef_done,
  input  mant_t              coef_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_COEF,
    STATE_ACK
  } state_t;

  localparam logic [4:0] SET_WORDS = 5'd20;
  localparam logic [4:0] TERMS_USED = 5'd20;

  state_t       state;
  logic [1:0]   request_sync;
  logic         dropped;
  logic [11:2]  address;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         write;
  logic [2:0]   quiet_count;

  logic         hit_ctrl;
  logic         hit_status;
  logic         hit_use;
  logic         hit_constant;
  logic         hit_coef;
  logic         target_set;
  logic [4:0]   target_word;
  logic         set_locked;
  logic         access_fault;
  logic         constant_write;
  logic [31:0]  read_value;
  logic [31:0]  constant_word [2][32];

  logic         core_reset_seen;
  logic         tile_error_seen;

  // The request synchronizer resets high, so link rises only after a request seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sync <= 2'b11;
      quiet_count <= '0;
      access_link <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], access_request};
      if (!access_link) begin
        quiet_count <= request_sync[1] ? 3'd0 : quiet_count + 3'd1;
        access_link <= !request_sync[1] && (quiet_count == 3'd7);
      end
    end
  end

  // access capture, once the request is seen
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request_sync[1]) begin
      address <= access_address;
      wdata <= access_wdata;
      wstrb <= access_wstrb;
      write <= access_write;
    end
  end

  // address decode
  assign hit_ctrl = address == 10'h000;
  assign hit_status = address == 10'h001;
  assign hit_use = address == 10'h002;
  assign target_set = address[7];
  assign target_word = address[6:2];
  assign hit_constant = (address[11:8] == 4'h1) && (target_word < SET_WORDS);
  assign hit_coef = (address[11:10] == 2'b10) && (target_word < TERMS_USED);
  assign set_locked = (target_set == active_set) || (set_use[target_set] != 4'd0);

  always_comb begin
    if (write) begin
      access_fault = (wstrb != 4'hF) || !(hit_ctrl || hit_status || hit_constant || hit_coef) || ((hit_constant || hit_coef) && set_locked);
    end else begin
      access_fault = !(hit_ctrl || hit_status || hit_use || hit_constant || hit_coef);
    end
  end

  // handshake and access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      access_ack <= 1'b0;
      coef_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      coef_req <= 1'b0;
      dropped <= (state != STATE_IDLE) && (dropped || !request_sync[1]);
      case (state)
        STATE_IDLE: begin
          if (request_sync[1] && access_link) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (hit_coef && !access_fault) begin
            coef_req <= 1'b1;
            state <= STATE_COEF;
          end else if (request_sync[1]) begin
            access_ack <= 1'b1;
            state <= STATE_ACK;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_COEF: begin
          if (coef_done) begin
            if (request_sync[1] && !dropped) begin
              access_ack <= 1'b1;
              state <= STATE_ACK;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_ACK: begin
          if (!request_sync[1]) begin
            access_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // response, held for the slave through a core reset
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      access_error <= access_fault;
      access_rdata <= access_fault ? 32'd0 : read_value;
    end else if (state == STATE_COEF && coef_done) begin
      access_rdata <= 32'(coef_rdata);
    end
  end

  // coefficient port
  assign coef_write = write;
  assign coef_poly = address[9:8];
  assign coef_set = target_set;
  assign coef_term = target_word;
  assign coef_wdata = wdata[17:0];

  // control and status
  assign constant_write = (state == STATE_DECODE) && write && hit_constant && !access_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      active_set <= 1'b0;
      core_reset_seen <= 1'b1;
      tile_error_seen <= 1'b0;
    end else begin
      if ((state == STATE_DECODE) && write && hit_ctrl && !access_fault) begin
        run <= wdata[0];
        active_set <= wdata[4];
      end
      if ((state == STATE_DECODE) && write && hit_status && !access_fault) begin
        core_reset_seen <= core_reset_seen && !wdata[0];
        tile_error_seen <= (tile_error_seen && !wdata[1]) || tile_error;
      end else begin
        tile_error_seen <= tile_error_seen || tile_error;
      end
    end
  end

  // Set constants, one clock gate per set. The word selects repeat the enable, so the
  // registers also hold when scan mode opens the gate.
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       set_enable;
    logic       set_clk;
    set_const_t constants;

    assign set_enable = constant_write && (target_set == 1'(set));

    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_enable),
      .test_enable (scan_mode),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        constants <= '0;
      end else begin
        if (set_enable && (target_word == 5'd0)) begin
          constants.line_offset <= wdata[23:0];
        end
        if (set_enable && (target_word == 5'd1)) begin
          constants.line_recip <= wdata[15:0];
          constants.line_shift <= wdata[20:16];
        end
        if (set_enable && (target_word == 5'd2)) begin
          constants.sample_offset <= wdata[23:0];
        end
        if (set_enable && (target_word == 5'd3)) begin
          constants.sample_recip <= wdata[15:0];
          constants.sample_shift <= wdata[20:16];
        end
        if (set_enable && (target_word == 5'd4)) begin
          constants.height_offset <= wdata[15:0];
        end
        if (set_enable && (target_word == 5'd5)) begin
          constants.height_recip <= wdata[15:0];
          constants.height_shift <= wdata[20:16];
        end
        if (set_enable && (target_word == 5'd6)) begin
          constants.lat_num_exp <= wdata[5:0];
          constants.lat_den_exp <= wdata[13:8];
          constants.lon_num_exp <= wdata[21:16];
          constants.lon_den_exp <= wdata[29:24];
        end
        if (set_enable && (target_word == 5'd7)) begin
          constants.map_shift_x <= wdata[4:0];
          constants.map_shift_y <= wdata[12:8];
        end
        for (int term = 0; term < 6; term++) begin
          if (set_enable && target_word == 5'(8 + term)) begin
            constants.map_x[term] <= wdata[23:0];
          end
          if (set_enable && target_word == 5'(14 + term)) begin
            constants.map_y[term] <= wdata[23:0];
          end
        end
      end
    end

    assign set_const[set] = constants;

    // read-back words, zero past the last one
    assign constant_word[set][0] = {8'd0, set_const[set].line_offset};
    assign constant_word[set][1] = {11'd0, set_const[set].line_shift, set_const[set].line_recip};
    assign constant_word[set][2] = {8'd0, set_const[set].sample_offset};
    assign constant_word[set][3] = {11'd0, set_const[set].sample_shift, set_const[set].sample_recip};
    assign constant_word[set][4] = {16'd0, set_const[set].height_offset};
    assign constant_word[set][5] = {11'd0, set_const[set].height_shift, set_const[set].height_recip};
    assign constant_word[set][6] = {2'd0, set_const[set].lon_den_exp, 2'd0, set_const[set].lon_num_exp, 2'd0, set_const[set].lat_den_exp, 2'd0, set_const[set].lat_num_exp};
    assign constant_word[set][7] = {19'd0, set_const[set].map_shift_y, 3'd0, set_const[set].map_shift_x};
    for (genvar term = 0; term < 6; term++) begin : g_map_word
      assign constant_word[set][8 + term] = {8'd0, set_const[set].map_x[term]};
      assign constant_word[set][14 + term] = {8'd0, set_const[set].map_y[term]};
    end
    for (genvar word = 20; word < 32; word++) begin : g_unused_word
      assign constant_word[set][word] = '0;
    end
  end

  // read value of the decoded register
  always_comb begin
    read_value = constant_word[target_set][target_word];
    if (hit_ctrl) begin
      read_value = {27'd0, active_set, 3'd0, run};
    end else if (hit_status) begin
      read_value = {26'd0, tile_pending, current_set, current_slot, tile_current, tile_error_seen, core_reset_seen};
    end else if (hit_use) begin
      read_value = {16'd0, set_use[1], set_use[0], slot_use[1], slot_use[0]};
    end
  end

endmodule
