// Every output port of the block at each rising edge of clk and cfg_clk, written to +port_trace=FILE
module port_trace;
  int file = 0;
  longint clk_edges = 0;
  longint cfg_edges = 0;

  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "port_trace: %s cannot be written", name);
    end
  end

  // Inputs change on falling edges, so the values read here are those that the edge samples.
  always @(posedge rawang_tb.clk) begin
    if (file != 0)
      $fwrite(file, "clk %0d pt_tready=%b tl_tready=%b rs_tvalid=%b rs_tdata=%b rs_tuser=%b scan_out=%b\n",
              clk_edges, rawang_tb.dut.pt_tready, rawang_tb.dut.tl_tready, rawang_tb.dut.rs_tvalid,
              rawang_tb.dut.rs_tdata, rawang_tb.dut.rs_tuser, rawang_tb.dut.scan_out);
    clk_edges++;
  end

  always @(posedge rawang_tb.cfg_clk) begin
    if (file != 0)
      $fwrite(file, "cfg_clk %0d cfg_awready=%b cfg_wready=%b cfg_bvalid=%b cfg_bresp=%b cfg_arready=%b cfg_rvalid=%b cfg_rdata=%b cfg_rresp=%b\n",
              cfg_edges, rawang_tb.dut.cfg_awready, rawang_tb.dut.cfg_wready, rawang_tb.dut.cfg_bvalid,
              rawang_tb.dut.cfg_bresp, rawang_tb.dut.cfg_arready, rawang_tb.dut.cfg_rvalid, rawang_tb.dut.cfg_rdata,
              rawang_tb.dut.cfg_rresp);
    cfg_edges++;
  end

  final begin
    if (file != 0)
      $fclose(file);
  end
endmodule
