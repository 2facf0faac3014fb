// Shift test of the stitched netlist: every chain is flushed, measured and then checked bit by bit
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  // cfg_clk trails clk as the divider outside the block makes it
  localparam real CFG_CLK_DELAY = 0.3;
  localparam int PATTERN_EXTRA = 64;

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

  // shift clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_CLK_DELAY);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // shift mode, functional inputs idle, resets released
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    pt_tvalid = 1'b0;
    pt_tdata = '0;
    pt_tlast = 1'b0;
    tl_tvalid = 1'b0;
    tl_tdata = '0;
    tl_tlast = 1'b0;
    rs_tready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
  end

  // Inputs change and outputs are sampled at the falling edge of clk, half a period from the shift edge.
  // A bit driven at falling edge k leaves a chain of n flops at falling edge k + n.
  int unsigned flush_cycles;
  int unsigned length [CHAINS];
  int unsigned errors;
  logic [7:0] history [$];
  logic [31:0] lfsr [CHAINS];

  task automatic shift(input logic [7:0] bits, output logic [7:0] sampled);
    @(negedge clk);
    sampled = scan_out;
    scan_in = bits;
    history.push_front(bits);
  endtask

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [7:0] sampled;
    logic [7:0] found;
    int unsigned cycle;
    int unsigned checked;

    errors = 0;
    if (!$value$plusargs("flush=%d", flush_cycles)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +flush=N (the number of scan flops)");
    end

    // flush with zeros, then every output must be 0
    repeat (flush_cycles + 2) shift('0, sampled);
    repeat (4) begin
      shift('0, sampled);
      if (sampled !== '0) begin
        $error("SCAN SHIFT FAIL: scan_out is %b after %0d cycles of zeros", sampled, flush_cycles);
        errors++;
      end
    end

    // one marker bit measures each chain
    found = '0;
    shift('1, sampled);
    for (cycle = 1; cycle <= flush_cycles + 1 && found !== '1; cycle++) begin
      shift('0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sampled[chain] !== 1'b0 && !found[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycle;
          if (sampled[chain] !== 1'b1) begin
            $error("SCAN SHIFT FAIL: chain %0d gives %b where the marker was due", chain, sampled[chain]);
            errors++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $error("SCAN SHIFT FAIL: chain %0d never returned the marker in %0d cycles", chain, flush_cycles + 1);
        errors++;
        length[chain] = 0;
      end
    end
    if (errors != 0) $fatal(1, "SCAN SHIFT FAIL: %0d errors before the pattern", errors);

    // a pseudo-random pattern on every chain, each output compared with the bit sent its length earlier
    history.delete();
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1 + chain * 32'h9e3779b9;
    checked = 0;
    for (cycle = 0; cycle < flush_cycles + PATTERN_EXTRA; cycle++) begin
      logic [7:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      shift(bits, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // history[0] is the bit just sent, so the bit sent length cycles before this sample is at length
        if (cycle >= length[chain]) begin
          checked++;
          if (sampled[chain] !== history[length[chain]][chain]) begin
            if (errors < 20) begin
              $error("SCAN SHIFT FAIL: chain %0d cycle %0d gives %b, expected %b", chain, cycle, sampled[chain],
                     history[length[chain]][chain]);
            end
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d LENGTH %0d", chain, length[chain]);
    end
    if (errors != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $display("SCAN SHIFT PASS: %0d bits checked on %0d chains", checked, CHAINS);
    $finish;
  end

endmodule
