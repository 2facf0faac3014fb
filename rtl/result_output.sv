// Result FIFO of eight entries and the result stream master. Entries shift towards the
// head on every transfer, so the stream data always comes straight from entry 0. The
// low-power version clocks entries 1 to 7 only when they load, and entry 0 stays on the
// free clock with the port.
import rawang_pkg::*;

module result_output (
  input  logic        clk,
  input  logic        rst_n,
`ifdef RAWANG_LP
  input  logic        scan_mode,
`endif
  // results from the map
  input  logic        res_valid,
  output logic        res_ready,
  input  grid_t       res_x,
  input  grid_t       res_y,
  input  tag_t        res_tag,
  input  status_t     res_status,
  // result stream
  output logic        rs_tvalid,
  input  logic        rs_tready,
  output logic [63:0] rs_tdata,
  output logic [3:0]  rs_tuser
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  entry_load;
  logic [67:0]       entry_data [DEPTH];
  logic [67:0]       result_word;
  logic              push;
  logic              pop;

  assign res_ready = !entry_valid[DEPTH-1];
  assign push = res_valid && res_ready;
  assign pop = rs_tvalid && rs_tready;
  assign result_word = {res_status, res_tag, res_y, res_x};

  // occupancy after this cycle's transfer, then the first free entry takes the push
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    if (index == 0) begin : g_head
      assign entry_load[index] = push && !shifted_valid[index];
    end else begin : g_tail
      assign entry_load[index] = push && !shifted_valid[index] && shifted_valid[index-1];
    end

`ifdef RAWANG_LP
    if (index == 0) begin : g_port_entry
      logic [67:0] data_q;

      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          data_q <= result_word;
        end else if (pop) begin
          data_q <= entry_data[index+1];
        end
      end

      assign entry_data[index] = data_q;
    end else begin : g_gated_entry
      logic        entry_enable;
      logic        entry_clk;
      logic [67:0] data_q;

      if (index == DEPTH - 1) begin : g_last
        assign entry_enable = entry_load[index];

        always_ff @(posedge entry_clk) begin
          data_q <= result_word;
        end
      end else begin : g_shift
        assign entry_enable = entry_load[index] || pop;

        always_ff @(posedge entry_clk) begin
          data_q <= entry_load[index] ? result_word : entry_data[index+1];
        end
      end

      // clock gate: result entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      assign entry_data[index] = data_q;
    end
`else
    if (index == DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          entry_data[index] <= result_word;
        end
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        if (entry_load[index]) begin
          entry_data[index] <= result_word;
        end else if (pop) begin
          entry_data[index] <= entry_data[index+1];
        end
      end
    end
`endif
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | entry_load;
    end
  end

  assign rs_tvalid = entry_valid[0];
  assign rs_tdata = entry_data[0][63:0];
  // status reads 0 while no result is held, so it is never unknown after reset
  assign rs_tuser = entry_valid[0] ? entry_data[0][67:64] : 4'b0;

endmodule
