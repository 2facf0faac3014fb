// Four-state check of the RTL: from reset on, with every input idle, no control output is unknown
`timescale 1ns / 10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.333;
  // cfg_clk trails every other rising edge of clk, as the divider outside the block makes it
  localparam real CFG_CLK_DELAY = 0.3;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        pt_tvalid;
  logic        pt_tready;
  logic [63:0] pt_tdata;
  logic        pt_tlast;
  logic        tl_tvalid;
  logic        tl_tready;
  logic [31:0] tl_tdata;
  logic        tl_tlast;
  logic        rs_tvalid;
  logic        rs_tready;
  logic [63:0] rs_tdata;
  logic [3:0]  rs_tuser;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [11:0] cfg_araddr;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rawang_rpc dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CLK_PERIOD / 2 + CFG_CLK_DELAY);
    forever begin
      cfg_clk = 1'b1;
      #(CLK_PERIOD);
      cfg_clk = 1'b0;
      #(CLK_PERIOD);
    end
  end

  // Idle inputs: no VALID or READY, and payloads unknown, as a stream allows while VALID is low.
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pt_tvalid = 1'b0;
    pt_tdata = 'x;
    pt_tlast = 1'bx;
    tl_tvalid = 1'b0;
    tl_tdata = 'x;
    tl_tlast = 1'bx;
    rs_tready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wvalid = 1'b0;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    cfg_rready = 1'b0;
  end

  // Both resets fall before the first clock edge, so that every register with a reset sees a clean edge.
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  end

  // control outputs, checked at every falling edge of clk
  localparam int OUTPUTS = 11;
  string name [OUTPUTS] = '{"pt_tready", "tl_tready", "rs_tvalid", "rs_tuser", "cfg_awready", "cfg_wready",
                            "cfg_bvalid", "cfg_bresp", "cfg_arready", "cfg_rvalid", "cfg_rresp"};
  realtime first_unknown [OUTPUTS];
  bit unknown [OUTPUTS];

  function automatic logic [3:0] control(input int index);
    case (index)
      0: return {3'b0, pt_tready};
      1: return {3'b0, tl_tready};
      2: return {3'b0, rs_tvalid};
      3: return rs_tuser;
      4: return {3'b0, cfg_awready};
      5: return {3'b0, cfg_wready};
      6: return {3'b0, cfg_bvalid};
      7: return {2'b0, cfg_bresp};
      8: return {3'b0, cfg_arready};
      9: return {3'b0, cfg_rvalid};
      default: return {2'b0, cfg_rresp};
    endcase
  endfunction

  initial begin
    int failures;
    @(negedge clk);
    repeat (RESET_CYCLES + IDLE_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control(index)) && !unknown[index]) begin
          unknown[index] = 1'b1;
          first_unknown[index] = $realtime;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        $error("RESET XCHECK FAIL: %s is unknown at %.3f ns", name[index], first_unknown[index]);
        failures++;
      end
    end
    $display("RESET XCHECK data: rs_tdata %s, cfg_rdata %s", $isunknown(rs_tdata) ? "unknown" : "known",
             $isunknown(cfg_rdata) ? "unknown" : "known");
    if (failures != 0) $fatal(1, "RESET XCHECK FAIL: %0d of %0d control outputs unknown", failures, OUTPUTS);
    $display("RESET XCHECK PASS: %0d control outputs known through %0d cycles of reset and %0d idle cycles", OUTPUTS,
             RESET_CYCLES, IDLE_CYCLES);
    $finish;
  end

endmodule
