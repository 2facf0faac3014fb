// AXI4-Lite slave on cfg_clk. Each access is captured and passed to the core with a
// four-phase request and acknowledge, and the core's acknowledge and link level are
// sampled through two-stage synchronizers. Accesses are taken only while the link is
// up and the previous acknowledge has fallen. When the link drops under a request
// that the core has not acknowledged, the access ends with SLVERR.
module config_slave (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  // AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  // handshake with the core
  output logic         access_request,
  output logic [11:2]  access_address,
  output logic [31:0]  access_wdata,
  output logic [3:0]   access_wstrb,
  output logic         access_write,
  input  logic         access_ack,
  input  logic         access_link,
  input  logic         access_error,
  input  logic [31:0]  access_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REQUEST,
    STATE_RESPONSE
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  state_t     state;
  logic [1:0] ack_sync;
  logic [1:0] link_sync;
  logic       slave_ready;
  logic       start_write;
  logic       start_read;

  // The acknowledge synchronizer resets high, so after a reset of this domain alone
  // no access starts before the core's acknowledge of an earlier one has been seen low.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_sync <= 2'b11;
      link_sync <= 2'b00;
    end else begin
      ack_sync <= {ack_sync[0], access_ack};
      link_sync <= {link_sync[0], access_link};
    end
  end

  // a waiting write goes before a waiting read
  assign slave_ready = (state == STATE_IDLE) && link_sync[1] && !ack_sync[1];
  assign start_write = slave_ready && cfg_awvalid && cfg_wvalid;
  assign start_read = slave_ready && cfg_arvalid && !start_write;

  // access registers, not reset: the core may still be reading them
  always_ff @(posedge cfg_clk) begin
    if (start_write) begin
      access_address <= cfg_awaddr[11:2];
      access_wdata <= cfg_wdata;
      access_wstrb <= cfg_wstrb;
      access_write <= 1'b1;
    end else if (start_read) begin
      access_address <= cfg_araddr[11:2];
      access_write <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state <= STATE_IDLE;
      access_request <= 1'b0;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= '0;
    end else begin
      cfg_awready <= start_write;
      cfg_wready <= start_write;
      cfg_arready <= start_read;
      case (state)
        STATE_IDLE: begin
          if (start_write || start_read) begin
            access_request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (ack_sync[1] || !link_sync[1]) begin
            access_request <= 1'b0;
            state <= STATE_RESPONSE;
            if (access_write) begin
              cfg_bvalid <= 1'b1;
              cfg_bresp <= (ack_sync[1] && !access_error) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              cfg_rvalid <= 1'b1;
              cfg_rresp <= (ack_sync[1] && !access_error) ? RESP_OKAY : RESP_SLVERR;
              cfg_rdata <= ack_sync[1] ? access_rdata : 32'd0;
            end
          end
        end
        default: begin
          if ((cfg_bvalid && cfg_bready) || (cfg_rvalid && cfg_rready)) begin
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
