Functional ECO 1, the RESULTS register: the RTL, testbench, unit tests and interface text, as a git diff against the
frozen design. make eco applies every eco/*.patch in name order to a copy of the frozen sources with patch -p1.

diff --git a/design.json b/design.json
index 30818d2..ae44536 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=cfgreset",
       "+test=malformed",
       "+test=slverr",
-      "+test=edges"
+      "+test=edges",
+      "+test=results"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index a4bc6e3..e27d6f1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -124,6 +124,8 @@ address         access  fields
                         [3] CURRENT_SLOT; [4] CURRENT_SET; [5] TILE_PENDING
 0x008 USE       RO      [3:0] slot 0, [7:4] slot 1, [11:8] set 0, [15:12] set 1:
                         points accepted whose result has not entered the FIFO
+0x00C RESULTS   RO      [15:0] COUNT: results sent on the result stream since the
+                        last core reset, modulo 65,536
 ==============  ======  =============================================================
 
 Writes to STATUS bits other than 0 and 1 are ignored. A write of STATUS returns OKAY.
@@ -131,6 +133,11 @@ CURRENT_SLOT and CURRENT_SET describe the current tile only while TILE_CURRENT i
 Otherwise CURRENT_SET reads 0 and CURRENT_SLOT keeps the slot that was last current
 (0 after a core reset).
 
+RESULTS.COUNT adds one in every ``clk`` cycle in which ``rs_tvalid`` and ``rs_tready``
+are both high, and wraps from 65,535 to 0. A core reset clears it, and an AXI4-Lite
+reset alone leaves it as it is. Software can read it to follow the block's progress
+without watching the result stream.
+
 Set constants, set S at base 0x100 + 0x80 S:
 
 ======  ============  ==========================================================
@@ -181,6 +188,13 @@ Coefficient sets
 Write and read together
   The slave performs one access at a time, the write first when both wait.
 
+Result counter
+  A read of RESULTS returns the results sent at every ``clk`` edge up to and including
+  the first ``clk`` edge after the edge of its address handshake (ARVALID and ARREADY
+  both high). A result sent at a later edge, even one before the read's data arrives,
+  is counted by the next read. For example, with a result sent at every edge and 100
+  counted before the handshake edge, the read returns 102.
+
 Resets
 ------
 
diff --git a/rtl/config_registers.sv b/rtl/config_registers.sv
index f7be051..c3a288e 100644
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -32,6 +32,7 @@ module config_registers (
   input  logic               tile_error,
   input  logic [1:0][3:0]    slot_use,
   input  logic [1:0][3:0]    set_use,
+  input  logic               result_transfer,
   // coefficient port
   output logic               coef_req,
   output logic               coef_write,
@@ -64,6 +65,7 @@ module config_registers (
   logic         hit_ctrl;
   logic         hit_status;
   logic         hit_use;
+  logic         hit_results;
   logic         hit_constant;
   logic         hit_coef;
   logic         target_set;
@@ -76,6 +78,7 @@ module config_registers (
 
   logic         core_reset_seen;
   logic         tile_error_seen;
+  logic [15:0]  result_count;
 
   // The request synchronizer resets high, so link rises only after a request seen low.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -104,6 +107,7 @@ module config_registers (
   assign hit_ctrl = address == 10'h000;
   assign hit_status = address == 10'h001;
   assign hit_use = address == 10'h002;
+  assign hit_results = address == 10'h003;
   assign target_set = address[7];
   assign target_word = address[6:2];
   assign hit_constant = (address[11:8] == 4'h1) && (target_word < SET_WORDS);
@@ -114,7 +118,7 @@ module config_registers (
     if (write) begin
       access_fault = (wstrb != 4'hF) || !(hit_ctrl || hit_status || hit_constant || hit_coef) || ((hit_constant || hit_coef) && set_locked);
     end else begin
-      access_fault = !(hit_ctrl || hit_status || hit_use || hit_constant || hit_coef);
+      access_fault = !(hit_ctrl || hit_status || hit_use || hit_results || hit_constant || hit_coef);
     end
   end
 
@@ -287,6 +291,15 @@ module config_registers (
     end
   end
 
+  // results sent on the result stream, modulo 2^16
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_count <= 16'd0;
+    end else if (result_transfer) begin
+      result_count <= result_count + 16'd1;
+    end
+  end
+
   // read value of the decoded register
   always_comb begin
     read_value = constant_word[target_set][target_word];
@@ -296,6 +309,8 @@ module config_registers (
       read_value = {26'd0, tile_pending, current_set, current_slot, tile_current, tile_error_seen, core_reset_seen};
     end else if (hit_use) begin
       read_value = {16'd0, set_use[1], set_use[0], slot_use[1], slot_use[0]};
+    end else if (hit_results) begin
+      read_value = {16'd0, result_count};
     end
   end
 
diff --git a/rtl/rawang_rpc.sv b/rtl/rawang_rpc.sv
index dc360e8..bf9e04d 100644
--- a/rtl/rawang_rpc.sv
+++ b/rtl/rawang_rpc.sv
@@ -230,6 +230,7 @@ module rawang_rpc (
     .tile_error     (tile_error),
     .slot_use       (slot_use),
     .set_use        (set_use),
+    .result_transfer (result_leave),
     .coef_req       (coef_req),
     .coef_write     (coef_write),
     .coef_poly      (coef_poly),
diff --git a/tb/rawang_tb.sv b/tb/rawang_tb.sv
index 75e7d46..d37ad56 100644
--- a/tb/rawang_tb.sv
+++ b/tb/rawang_tb.sv
@@ -88,6 +88,7 @@ module rawang_tb;
   longint first_result_cycle;
   longint last_result_cycle;
   int results_seen;
+  int results_since_reset;
   longint points_accepted;
 
   // configuration master and its monitor
@@ -102,6 +103,8 @@ module rawang_tb;
   realtime reset_release_time[$];
   realtime write_seen;
   realtime read_seen;
+  int results_reads;
+  int results_reads_between_transfers;
   int interrupted_slverr;
   bit status_window;
   logic [31:0] status_values[$];
@@ -133,6 +136,7 @@ module rawang_tb;
              access_count);
     $display("results with norm_sat %0d, range_sat %0d, clamped %0d, void_post %0d", model.status_seen[NORM_SAT],
              model.status_seen[RANGE_SAT], model.status_seen[CLAMPED], model.status_seen[VOID]);
+    $display("RESULTS reads %0d, between two transfers %0d", results_reads, results_reads_between_transfers);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -306,6 +310,7 @@ module rawang_tb;
           first_result_cycle = cycle;
         last_result_cycle = cycle;
         results_seen++;
+        results_since_reset++;
       end
       if (model.in_flight() > MOST_IN_FLIGHT)
         error($sformatf("%0d points between the point port and the result port", model.in_flight()));
@@ -625,6 +630,22 @@ module rawang_tb;
       model.write_apply(address, request.data);
   endfunction
 
+  // The handshake's cfg_clk edge follows clk edge handshake_cycle by 0.3 ns, so the last edge that the read counts
+  // is handshake_cycle + 1. A read with transfers at that edge and the next tells a count taken one edge early or
+  // late from the right one.
+  function automatic void check_results_read(logic [31:0] data, longint handshake_cycle);
+    logic [15:0] expected = model.results_read(handshake_cycle);
+    results_reads++;
+    if (data !== {16'h0, expected}) begin
+      error($sformatf("read RESULTS: 0x%08h, expected %0d, the results sent up to edge %0d (handshake at edge %0d)",
+                      data, expected, handshake_cycle + 1, handshake_cycle));
+    end else if (model.transfer_at(handshake_cycle + 1) && model.transfer_at(handshake_cycle + 2)) begin
+      results_reads_between_transfers++;
+      $display("RESULTS read %0d with its handshake at edge %0d, between transfers at edges %0d and %0d", data,
+               handshake_cycle, handshake_cycle + 1, handshake_cycle + 2);
+    end
+  endfunction
+
   function automatic void judge_read(request_t request, logic [1:0] response, logic [31:0] data, realtime handshake,
                                      realtime response_time, longint handshake_cycle, longint response_cycle);
     logic [1:0] expected;
@@ -673,6 +694,8 @@ module rawang_tb;
       end
       if (data[31:16] !== 16'h0)
         error($sformatf("read USE: 0x%08h has bits above 15", data));
+    end else if (word == 12'h00c) begin
+      check_results_read(data, handshake_cycle);
     end else if (((data ^ value) & mask) != 0 || $isunknown(data & mask)) begin
       error($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, value));
     end
@@ -786,7 +809,8 @@ module rawang_tb;
     rst_n = 0;
     reset_assert_time.push_back($realtime);
     reset_release_time.push_back(0);
-    model.reset_core();
+    model.reset_core(cycle + 1);
+    results_since_reset = 0;
     beat_queue.delete();
     tl_tvalid = 0;
     tl_taken = 0;
@@ -858,6 +882,14 @@ module rawang_tb;
     repeat (cycles) @(posedge clk);
   endtask
 
+  task automatic wait_results(int count, longint limit = 20000);
+    longint start = cycle;
+    while (results_since_reset < count && cycle - start < limit)
+      @(posedge clk);
+    if (results_since_reset < count)
+      error($sformatf("%0d results since the core reset, %0d awaited", results_since_reset, count));
+  endtask
+
   task automatic wait_accept();
     longint seen = points_accepted;
     longint start = cycle;
@@ -896,6 +928,14 @@ module rawang_tb;
     set_control(1, set);
   endtask
 
+  // with the streams quiet, RESULTS holds every result received since the last core reset
+  task automatic check_results_total();
+    logic [31:0] data;
+    read_value(12'h00c, 1, data);
+    if (data !== {16'h0, 16'(results_since_reset)})
+      error($sformatf("RESULTS reads %0d after %0d results since the core reset", data, results_since_reset));
+  endtask
+
   task automatic make_access_count_odd(bit odd);
     if ((access_count % 2 == 1) != odd)
       read_register(12'h000);
@@ -912,6 +952,7 @@ module rawang_tb;
     $display("FIGURE point_interval %0.2f", interval);
     $display("FIGURE lanes %0d", LANES);
     read_register(12'h008);
+    check_results_total();
   endtask
 
   task automatic run_backpressure();
@@ -944,6 +985,7 @@ module rawang_tb;
       result_stall_left = 1800 + 300 * episode;
       wait_cycles(1800 + 300 * episode);
       read_register(12'h008);
+      read_register(12'h00c);
     end
     result_mode = 0;
     wait_drained(60000);
@@ -1190,6 +1232,7 @@ module rawang_tb;
     wait_drained();
     read_register(12'h004);
     read_register(12'h008);
+    check_results_total();
   endtask
 
   task automatic run_cfgreset();
@@ -1285,6 +1328,7 @@ module rawang_tb;
     queue_points(8, 0, 0, 0);
     wait_drained();
     read_register(12'h008);
+    check_results_total();
   endtask
 
   task automatic run_malformed();
@@ -1337,7 +1381,7 @@ module rawang_tb;
   endtask
 
   task automatic run_slverr();
-    logic [11:0] unmapped[$] = '{12'h00c, 12'h010, 12'h0fc, 12'h150, 12'h17c, 12'h1d0, 12'h1fc, 12'h200, 12'h7fc,
+    logic [11:0] unmapped[$] = '{12'h010, 12'h0fc, 12'h150, 12'h17c, 12'h1d0, 12'h1fc, 12'h200, 12'h7fc,
                                   12'h850, 12'h87c, 12'h8d0, 12'hb7c, 12'hc00, 12'hffc};
     logic [3:0] strobes[$] = '{4'b0000, 4'b0111, 4'b1110, 4'b1011, 4'b0001, 4'b1101};
     cfg_ready_mode = 1;
@@ -1346,6 +1390,7 @@ module rawang_tb;
     read_register(12'h000);
     read_register(12'h004);
     read_register(12'h008);
+    read_register(12'h00c);
     for (int offset = 0; offset <= 'h4c; offset += 4) begin
       read_register(constant_address(0, offset));
       read_register(constant_address(1, offset));
@@ -1358,6 +1403,10 @@ module rawang_tb;
     end
     write_register(12'h008, 32'hffffffff);
     read_register(12'h008);
+    write_register(12'h00c, 32'hffffffff);
+    write_register(12'h00e, 32'h00000001);
+    read_register(12'h00c);
+    read_register(12'h00f);
     write_register(12'h004, 32'hffffffc0);
     read_register(12'h004);
     read_register(12'h003);
@@ -1410,6 +1459,7 @@ module rawang_tb;
     read_register(12'h004);
     write_register(12'h004, 32'h3);
     read_register(12'h004);
+    check_results_total();
   endtask
 
   // one batch of points on a fresh set and tile; the last point retires the tile
@@ -1450,6 +1500,108 @@ module rawang_tb;
     read_register(12'h008);
   endtask
 
+  // the read is checked like any other, and its outcome is shown
+  task automatic first_read_after_reset(string reset);
+    int id = request_read(12'h00c, 0);
+    await(id);
+    $display("RESULTS read in the first cycle after %s: response %0d, count %0d, %0d results since the core reset",
+             reset, outcome_response[id], outcome_data[id], results_since_reset);
+  endtask
+
+  task automatic run_results();
+    logic [31:0] data;
+    int id;
+    int landed;
+    int kept;
+
+    // reset value, and writes refused while results flow
+    read_value(12'h00c, 0, data);
+    if (data !== 32'h0)
+      error($sformatf("RESULTS reads 0x%08h after the first reset", data));
+    start_scene(0, 0, 0);
+    queue_points(24, 0, 0, 0);
+    while (point_queue.size() != 0 || model.in_flight() != 0) begin
+      write_expect(12'h00c, 32'h0000_ffff, SLVERR);
+      read_register(12'h00c);
+      await(request_write(12'h00c, 32'h0000_0001, 4'b0001, 1, SLVERR));
+      read_register(12'h00c);
+      wait_cycles($urandom_range(20, 90));
+    end
+    wait_drained();
+    check_results_total();
+
+    // past 256 before the bursts, so that bit 8 is seen set
+    queue_points(140, 0, 0, 0);
+    wait_drained();
+    check_results_total();
+
+    // A full result FIFO is released at a different delay after each read starts, so that its results leave on
+    // consecutive edges while the core takes the read's data.
+    landed = results_reads_between_transfers;
+    for (int delay = 0; delay < 8; delay++) begin
+      result_mode = 2;
+      result_ready_percent = 100;
+      result_stall_left = 1000000;
+      queue_points(12, 0, 0, 0);
+      wait_cycles(2500);
+      if (rs_tvalid !== 1'b1)
+        error("no result waiting after the stall");
+      id = request_read(12'h00c);
+      while (cfg_arvalid !== 1'b1)
+        @(posedge clk);
+      wait_cycles(delay);
+      result_stall_left = 0;
+      await(id);
+      wait_drained();
+      result_mode = 0;
+    end
+    if (results_reads_between_transfers == landed)
+      error("no RESULTS read fell between two result transfers");
+    check_results_total();
+
+    // a core reset in mid-traffic clears the count, and a read in the first cycle after it
+    queue_points(30, 0, 0, 0);
+    wait_results(results_since_reset + 6);
+    wait_cycles(40);
+    core_reset(12);
+    first_read_after_reset("a core reset");
+    read_register(12'h00c);
+    program_set(0);
+    queue_normal_tile(0, 1);
+    wait_beats_sent();
+    set_control(1, 0);
+    wait_results(5);
+    read_register(12'h00c);
+    wait_drained();
+    check_results_total();
+
+    // an AXI4-Lite reset alone in mid-traffic keeps the count, also for a read in the first cycle after it
+    queue_points(30, 0, 0, 0);
+    wait_results(results_since_reset + 4);
+    id = request_read(12'h00c);
+    while (!(cfg_arvalid && cfg_arready))
+      @(posedge cfg_clk);
+    cfg_reset(4);
+    await(id);
+    first_read_after_reset("an AXI4-Lite reset");
+    wait_results(results_since_reset + 6);
+    wait_cycles(70);
+    kept = results_since_reset;
+    cfg_reset(7);
+    read_value(12'h00c, 0, data);
+    if (data[15:0] < 16'(kept))
+      error($sformatf("RESULTS reads %0d after an AXI4-Lite reset, with %0d results received before it", data,
+                      kept));
+    wait_drained();
+    check_results_total();
+
+    // a core reset with the streams quiet, then a read in the first cycle after it
+    core_reset(5);
+    first_read_after_reset("a core reset");
+    read_register(12'h00c);
+    check_results_total();
+  endtask
+
   // main sequence
 
   initial begin
@@ -1479,7 +1631,10 @@ module rawang_tb;
     first_result_cycle = 0;
     last_result_cycle = 0;
     results_seen = 0;
+    results_since_reset = 0;
     points_accepted = 0;
+    results_reads = 0;
+    results_reads_between_transfers = 0;
     next_request = 0;
     interrupted_slverr = 0;
     write_seen = 0;
@@ -1547,6 +1702,7 @@ module rawang_tb;
       "malformed": run_malformed();
       "slverr": run_slverr();
       "edges": run_edges();
+      "results": run_results();
       default: error($sformatf("unknown test %s", test));
     endcase
     wait_drained();
diff --git a/tb/rpc_model.sv b/tb/rpc_model.sv
index d6d4da1..5bab355 100644
--- a/tb/rpc_model.sv
+++ b/tb/rpc_model.sv
@@ -59,6 +59,13 @@ package rpc_model_pkg;
     logic [23:0] sample;
   } point_t;
 
+  // RESULTS.COUNT as a read sampled at edge from_cycle or later would see it
+  typedef struct {
+    longint from_cycle;
+    logic [15:0] value;
+    bit by_transfer;
+  } count_step_t;
+
   // arithmetic
 
   function automatic longint saturate(longint value, int bits, ref bit flag);
@@ -216,6 +223,10 @@ package rpc_model_pkg;
     bit dropping;
     logic [31:0] header_word[3];
 
+    // result counter, with every step it took
+    logic [15:0] result_count;
+    count_step_t count_steps[$];
+
     // points and results
     point_t points[$];
     int first_open;
@@ -244,7 +255,8 @@ package rpc_model_pkg;
           end
       points.delete();
       first_open = 0;
-      reset_core();
+      count_steps.delete();
+      reset_core(0);
     endfunction
 
     function void fail(string text);
@@ -252,8 +264,9 @@ package rpc_model_pkg;
       $display("MISMATCH %s", text);
     endfunction
 
-    // core reset: registers, slots and points in flight
-    function void reset_core();
+    // core reset: registers, slots and points in flight; cycle is the first edge inside the reset
+    function void reset_core(longint cycle);
+      count_step_t step;
       for (int set = 0; set < 2; set++)
         sets[set] = '0;
       run = 0;
@@ -277,6 +290,11 @@ package rpc_model_pkg;
           points[n].left = -1;
         end
       first_open = points.size();
+      result_count = 16'd0;
+      step.from_cycle = cycle;
+      step.value = result_count;
+      step.by_transfer = 0;
+      count_steps.push_back(step);
     endfunction
 
     // tiles
@@ -470,6 +488,7 @@ package rpc_model_pkg;
     // a result transfer, checked against the oldest point in flight
     function void result_leave(logic [63:0] data, logic [3:0] status, longint cycle);
       result_t expected;
+      count_transfer(cycle);
       while (first_open < points.size() && points[first_open].done)
         first_open++;
       if (first_open >= points.size()) begin
@@ -493,6 +512,37 @@ package rpc_model_pkg;
       results_checked++;
     endfunction
 
+    // result counter
+
+    // A transfer at edge cycle is seen only by a read that samples at a later edge.
+    function void count_transfer(longint cycle);
+      count_step_t step;
+      result_count = result_count + 16'd1;
+      step.from_cycle = cycle + 1;
+      step.value = result_count;
+      step.by_transfer = 1;
+      count_steps.push_back(step);
+    endfunction
+
+    function logic [15:0] count_at(longint cycle);
+      for (int n = count_steps.size() - 1; n >= 0; n--)
+        if (count_steps[n].from_cycle <= cycle)
+          return count_steps[n].value;
+      return 16'd0;
+    endfunction
+
+    function bit transfer_at(longint cycle);
+      for (int n = count_steps.size() - 1; n >= 0 && count_steps[n].from_cycle > cycle; n--)
+        if (count_steps[n].from_cycle == cycle + 1 && count_steps[n].by_transfer)
+          return 1;
+      return 0;
+    endfunction
+
+    // A RESULTS read counts the transfers at every edge up to and including the first edge after its handshake.
+    function logic [15:0] results_read(longint handshake_cycle);
+      return count_at(handshake_cycle + 2);
+    endfunction
+
     // registers
 
     function logic [31:0] status_word();
@@ -534,7 +584,7 @@ package rpc_model_pkg;
       logic [11:0] word = {address[11:2], 2'b00};
       if (word == 12'h000 || word == 12'h004)
         return 2;
-      if (word == 12'h008)
+      if (word == 12'h008 || word == 12'h00c)
         return 1;
       if (constant_address(word, set, offset) || coefficient_address(word, poly, set, term))
         return 3;
@@ -642,6 +692,8 @@ package rpc_model_pkg;
       end else if (word == 12'h008) begin
         data = 32'h0;
         mask = 32'hffff0000;
+      end else if (word == 12'h00c) begin
+        data = {16'h0, result_count};
       end else if (constant_address(word, set, offset)) begin
         data = constant_read(set, offset);
       end else if (coefficient_address(word, poly, set, term)) begin
diff --git a/tests/cases/bench_probes_faults.sh b/tests/cases/bench_probes_faults.sh
index 20cd8bd..7666e2b 100644
--- a/tests/cases/bench_probes_faults.sh
+++ b/tests/cases/bench_probes_faults.sh
@@ -1,7 +1,8 @@
 #!/bin/sh
-# The probes in the testbench's runs must fail on three copies of the RTL: a tile macro read enable stuck on, a
-# result FIFO of two entries, so that final points wait in the map queue, and a lookup pipeline of 45 stages, so
-# that another division lands before a context's height.
+# The probes in the testbench's runs must fail on five copies of the RTL: a tile macro read enable stuck on, a
+# result FIFO of two entries, so that final points wait in the map queue, a lookup pipeline of 45 stages, so
+# that another division lands before a context's height, a RESULTS read that counts its own cycle's transfer,
+# and access registers that load in every cycle but the capture cycle.
 # Usage, from the repository root: sh tests/cases/bench_probes_faults.sh FOLDER
 set -eu
 folder=$1
@@ -44,4 +45,12 @@ expect_failure short_fifo +test=backpressure "waiting in the map queue"
 make_copy long_lookup terrain_lookup.sv "  localparam int STAGES = 12;" "  localparam int STAGES = 45;"
 expect_failure long_lookup +test=workload "a division landed"
 
+make_copy same_cycle_counted config_registers.sv "      read_value = {16'd0, result_count};" \
+  "      read_value = {16'd0, result_count + 16'(result_transfer)};"
+expect_failure same_cycle_counted +test=results "RESULTS read took"
+
+make_copy capture_inverted config_registers.sv "    if ((state == STATE_IDLE) && request_sync[1]) begin" \
+  "    if (!((state == STATE_IDLE) && request_sync[1])) begin"
+expect_failure capture_inverted +test=coefaccess "access registers changed outside a capture cycle"
+
 exit $status
diff --git a/tests/cases/results_counter_faults.sh b/tests/cases/results_counter_faults.sh
new file mode 100644
index 0000000..1a279fd
--- /dev/null
+++ b/tests/cases/results_counter_faults.sh
@@ -0,0 +1,50 @@
+#!/bin/sh
+# The RESULTS unit bench must fail on three copies of config_registers: a read that already counts the transfer of
+# its own cycle, a counter that stops at 65,535, and a write to RESULTS that is not refused.
+# Usage, from the repository root: sh tests/cases/results_counter_faults.sh FOLDER
+set -eu
+folder=$1
+status=0
+
+# copy the RTL with one line replaced: $1 name, $2 line, $3 replacement
+make_copy() {
+  mkdir -p "$folder/$1"
+  rm -rf "$folder/$1/rtl"
+  cp -r rtl "$folder/$1/rtl"
+  awk -v old="$2" -v new="$3" '$0 == old { print new; next } { print }' rtl/config_registers.sv \
+    > "$folder/$1/rtl/config_registers.sv"
+  if cmp -s rtl/config_registers.sv "$folder/$1/rtl/config_registers.sv"; then
+    echo "$1: rtl/config_registers.sv has no line '$2'"
+    exit 1
+  fi
+}
+
+# the copy must fail the bench with this message: $1 name, $2 message
+expect_failure() {
+  if sh tests/unit/results_counter.sh "$folder/$1/rtl" "$folder/$1/bench" > "$folder/$1/output.txt" 2>&1; then
+    cat "$folder/$1/output.txt"
+    echo "$1: the bench passed"
+    status=1
+  elif ! grep -q "^FAIL.*$2" "$folder/$1/output.txt"; then
+    cat "$folder/$1/output.txt"
+    echo "$1: the bench failed, but not with '$2'"
+    status=1
+  else
+    grep -m1 "^FAIL.*$2" "$folder/$1/output.txt"
+    echo "$1: the bench failed as it must"
+  fi
+}
+
+make_copy same_cycle_counted "      read_value = {16'd0, result_count};" \
+  "      read_value = {16'd0, result_count + 16'(result_transfer)};"
+expect_failure same_cycle_counted "transfer in the same cycle 1"
+
+make_copy counter_stops "      result_count <= result_count + 16'd1;" \
+  "      result_count <= result_count + 16'(result_count != 16'hFFFF);"
+expect_failure counter_stops "across the wrap"
+
+make_copy write_taken "      access_fault = (wstrb != 4'hF) || !(hit_ctrl || hit_status || hit_constant || hit_coef) || ((hit_constant || hit_coef) && set_locked);" \
+  "      access_fault = (wstrb != 4'hF) || !(hit_ctrl || hit_status || hit_results || hit_constant || hit_coef) || ((hit_constant || hit_coef) && set_locked);"
+expect_failure write_taken "not refused"
+
+exit $status
diff --git a/tests/cases/results_read_edge_faults.sh b/tests/cases/results_read_edge_faults.sh
new file mode 100644
index 0000000..c173178
--- /dev/null
+++ b/tests/cases/results_read_edge_faults.sh
@@ -0,0 +1,54 @@
+#!/bin/sh
+# The testbench's results run must fail on two copies of config_registers whose RESULTS read takes the count at
+# the wrong clk edge: one that also counts the transfer of the edge that takes the data, as a count taken one
+# edge late would, and one that reloads the read data until the slave collects it.
+# Usage, from the repository root: sh tests/cases/results_read_edge_faults.sh FOLDER
+set -eu
+folder=$1
+status=0
+
+# copy the RTL with one line replaced: $1 name, $2 line, $3 replacement
+make_copy() {
+  mkdir -p "$folder/$1"
+  rm -rf "$folder/$1/rtl"
+  cp -r rtl "$folder/$1/rtl"
+  awk -v old="$2" -v new="$3" '$0 == old { print new; next } { print }' rtl/config_registers.sv \
+    > "$folder/$1/rtl/config_registers.sv"
+  if cmp -s rtl/config_registers.sv "$folder/$1/rtl/config_registers.sv"; then
+    echo "$1: rtl/config_registers.sv has no line '$2'"
+    exit 1
+  fi
+}
+
+# The run is built with the probes, so only the testbench's own verdict and error lines are judged: $1 name.
+expect_failure() {
+  log="$folder/$1/bench/test-results.log"
+  sh tests/unit/probe_bench.sh "$folder/$1/rtl" "$folder/$1/bench" +test=results > "$folder/$1/output.txt" 2>&1 || true
+  if [ ! -s "$log" ]; then
+    cat "$folder/$1/output.txt"
+    echo "$1: the results run left no log"
+    status=1
+  elif ! grep -q "^BENCH FAIL" "$log"; then
+    grep -h "^BENCH\|^RESULTS reads" "$log" || tail -5 "$log"
+    echo "$1: the testbench passed"
+    status=1
+  elif ! grep -q "^BENCH ERROR.*read RESULTS" "$log"; then
+    grep -h "^BENCH" "$log" | head -5
+    echo "$1: the testbench failed, but not on a RESULTS read"
+    status=1
+  else
+    grep -m1 "^BENCH ERROR.*read RESULTS" "$log"
+    grep -h "^BENCH FAIL" "$log"
+    echo "$1: the testbench failed as it must"
+  fi
+}
+
+make_copy same_cycle_counted "      read_value = {16'd0, result_count};" \
+  "      read_value = {16'd0, result_count + 16'(result_transfer)};"
+expect_failure same_cycle_counted
+
+make_copy reloaded_until_taken "    if (state == STATE_DECODE) begin" \
+  "    if (state == STATE_DECODE || state == STATE_ACK) begin"
+expect_failure reloaded_until_taken
+
+exit $status
diff --git a/tests/unit/bench_probes.sv b/tests/unit/bench_probes.sv
index 9a82451..9791ff7 100644
--- a/tests/unit/bench_probes.sv
+++ b/tests/unit/bench_probes.sv
@@ -65,6 +65,21 @@ module bench_probes;
   longint heights = 0;
   longint final_points = 0;
 
+  // RESULTS reads taken by the core
+  longint port_results = 0;
+  int results_taken = 0;
+  int results_taken_on_transfer = 0;
+  bit results_due = 0;
+  logic [15:0] results_expected;
+
+  // access capture state
+  bit capture_edge = 0;
+  bit capture_seen = 0;
+  logic [11:2] held_address;
+  logic [31:0] held_wdata;
+  logic [3:0] held_wstrb;
+  logic held_write;
+
   function automatic void fail(string text);
     failures++;
     if (failures <= 20)
@@ -176,11 +191,66 @@ module bench_probes;
     end
   end
 
+  // The core takes a RESULTS read in its decode cycle, without the transfer of that cycle. Its data register is
+  // compared with the port transfers since the core reset at the next falling edge.
+  always @(posedge rawang_tb.clk) begin
+    if (!rawang_tb.dut.u_config_registers.rst_n) begin
+      port_results = 0;
+      results_due = 0;
+    end else begin
+      if (rawang_tb.dut.u_config_registers.state == 2'd1 && !rawang_tb.dut.u_config_registers.write
+          && rawang_tb.dut.u_config_registers.hit_results) begin
+        results_due = 1;
+        results_expected = 16'(port_results);
+        results_taken++;
+        if (rawang_tb.rs_tvalid && rawang_tb.rs_tready)
+          results_taken_on_transfer++;
+      end
+      if (rawang_tb.rs_tvalid && rawang_tb.rs_tready)
+        port_results++;
+    end
+  end
+
+  always @(negedge rawang_tb.clk) begin
+    if (results_due && rawang_tb.dut.u_config_registers.access_rdata !== {16'h0, results_expected})
+      fail($sformatf("RESULTS read took %0d, with %0d results sent before its cycle",
+                     rawang_tb.dut.u_config_registers.access_rdata, results_expected));
+    results_due = 0;
+  end
+
+  // The access registers are captured once the request is seen, in an idle cycle with request_sync[1] high, and
+  // hold in every other cycle. The condition and the registers are taken before the edge and compared once they
+  // have settled. Reset holds the condition true, so a core reset in mid-access needs no exception.
+  always @(posedge rawang_tb.clk) begin
+    capture_edge = rawang_tb.dut.u_config_registers.state == 2'd0
+                   && rawang_tb.dut.u_config_registers.request_sync[1];
+    held_address = rawang_tb.dut.u_config_registers.address;
+    held_wdata = rawang_tb.dut.u_config_registers.wdata;
+    held_wstrb = rawang_tb.dut.u_config_registers.wstrb;
+    held_write = rawang_tb.dut.u_config_registers.write;
+    capture_seen = 1;
+  end
+
+  always @(negedge rawang_tb.clk) begin
+    if (capture_seen && !capture_edge
+        && (rawang_tb.dut.u_config_registers.address !== held_address
+            || rawang_tb.dut.u_config_registers.wdata !== held_wdata
+            || rawang_tb.dut.u_config_registers.wstrb !== held_wstrb
+            || rawang_tb.dut.u_config_registers.write !== held_write))
+      fail($sformatf("access registers changed outside a capture cycle: address %03h to %03h, wdata %08h to %08h",
+                     held_address, rawang_tb.dut.u_config_registers.address, held_wdata,
+                     rawang_tb.dut.u_config_registers.wdata));
+  end
+
   final begin
     $display("probes: %0d lookups, %0d post writes, %0d heights, %0d final points", lookups, post_writes, heights,
              final_points);
     $display("probes: at most %0d in flight, %0d in the grid queue and %0d in the map queue, FIFO full %0d cycles",
              most_in_flight, most_grid_queue, most_map_waiting, fifo_full_cycles);
+    $display("probes: %0d RESULTS reads taken, %0d of them in a cycle with a result transfer", results_taken,
+             results_taken_on_transfer);
+    if (rawang_tb.test == "results" && results_taken_on_transfer == 0)
+      fail("no RESULTS read was taken in a cycle with a result transfer");
     if (failures == 0)
       $display("PROBES PASS");
     else
diff --git a/tests/unit/results_counter.sh b/tests/unit/results_counter.sh
new file mode 100644
index 0000000..4d5edad
--- /dev/null
+++ b/tests/unit/results_counter.sh
@@ -0,0 +1,20 @@
+#!/bin/sh
+# Builds the RESULTS unit bench on an RTL folder and runs it.
+# Usage, from the repository root: sh tests/unit/results_counter.sh RTL_FOLDER OUT_FOLDER
+set -eu
+rtl=$1
+out=$2
+rm -rf "$out"
+mkdir -p "$out"
+if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
+    --Mdir "$out/obj" --top-module results_counter_tb -o check \
+    $rtl/rawang_pkg.sv $rtl/clock_gate.sv tests/unit/sg13g2_slgcp_1.sv $rtl/config_registers.sv \
+    tests/unit/results_counter_tb.sv > "$out/build.log" 2>&1; then
+  tail -20 "$out/build.log"
+  echo "results counter: the bench did not build"
+  exit 1
+fi
+"$out/obj/check" > "$out/run.log" 2>&1 || true
+grep -h "^FAIL" "$out/run.log" | head -5
+grep -h "^results counter" "$out/run.log" || { tail -5 "$out/run.log"; echo "results counter: no result line"; exit 1; }
+grep -q "^results counter PASS$" "$out/run.log"
diff --git a/tests/unit/results_counter_tb.sv b/tests/unit/results_counter_tb.sv
new file mode 100644
index 0000000..89e4867
--- /dev/null
+++ b/tests/unit/results_counter_tb.sv
@@ -0,0 +1,238 @@
+`timescale 1ns/1ps
+// RESULTS of config_registers through its access handshake: exact counts, the wrap from 65,535 to 0, reads on
+// transfer cycles, the refused write and the core reset
+module results_counter_tb;
+  import rawang_pkg::*;
+
+  localparam logic [11:2] RESULTS = 10'h003;
+  localparam int COUNT_RANGE = 65536;
+  localparam longint WATCHDOG_CYCLES = 200000;
+
+  logic clk;
+  logic rst_n;
+  logic scan_mode;
+  logic access_request;
+  logic [11:2] access_address;
+  logic [31:0] access_wdata;
+  logic [3:0] access_wstrb;
+  logic access_write;
+  logic access_ack;
+  logic access_link;
+  logic access_error;
+  logic [31:0] access_rdata;
+  logic run;
+  logic active_set;
+  set_const_t [1:0] set_const;
+  logic tile_current;
+  logic current_slot;
+  logic current_set;
+  logic tile_pending;
+  logic tile_error;
+  logic [1:0][3:0] slot_use;
+  logic [1:0][3:0] set_use;
+  logic result_transfer;
+  logic coef_req;
+  logic coef_write;
+  logic [1:0] coef_poly;
+  logic coef_set;
+  logic [4:0] coef_term;
+  mant_t coef_wdata;
+  logic coef_done;
+  mant_t coef_rdata;
+
+  config_registers dut (.*);
+
+  int failures;
+  longint cycle;
+  longint counted;
+  longint edge_count;
+  bit edge_transfer;
+  longint count_at_ack;
+  bit transfer_at_ack;
+  bit ack_seen;
+  int reads;
+  int reads_on_transfer;
+  int highest_before_wrap;
+  int lowest_after_wrap;
+
+  function automatic void fail(string text);
+    failures++;
+    if (failures <= 20)
+      $display("FAIL at cycle %0d: %s", cycle, text);
+  endfunction
+
+  initial begin
+    clk = 0;
+    forever #4.1665 clk = ~clk;
+  end
+
+  // Inputs change on the falling edge and are counted at the rising one. The core takes a read's data at the edge
+  // that raises access_ack, without that edge's own transfer.
+  always @(posedge clk) begin
+    cycle++;
+    edge_count = counted;
+    edge_transfer = rst_n && result_transfer;
+    if (!rst_n)
+      counted = 0;
+    else if (result_transfer)
+      counted++;
+    if (cycle > WATCHDOG_CYCLES) begin
+      fail("watchdog");
+      finish();
+    end
+  end
+
+  always @(negedge clk) begin
+    if (access_ack && !ack_seen) begin
+      count_at_ack = edge_count;
+      transfer_at_ack = edge_transfer;
+    end
+    ack_seen = access_ack;
+  end
+
+  // one access, from the request to the fall of access_ack
+  task automatic access(input bit write, input logic [11:2] address, input logic [31:0] data,
+                        input logic [3:0] strobe, output logic error, output logic [31:0] read_data);
+    @(negedge clk);
+    access_address = address;
+    access_wdata = data;
+    access_wstrb = strobe;
+    access_write = write;
+    access_request = 1;
+    do
+      @(negedge clk);
+    while (!access_ack);
+    error = access_error;
+    read_data = access_rdata;
+    access_request = 0;
+    do
+      @(negedge clk);
+    while (access_ack);
+  endtask
+
+  task automatic read_results(string when);
+    logic error;
+    logic [31:0] data;
+    logic [31:0] expected;
+    access(0, RESULTS, 32'h0, 4'h0, error, data);
+    expected = {16'h0, 16'(count_at_ack)};
+    reads++;
+    if (transfer_at_ack)
+      reads_on_transfer++;
+    if (error !== 1'b0 || data !== expected)
+      fail($sformatf("%s: RESULTS read error %b data %0d, expected %0d (transfer in the same cycle %b)", when, error,
+                     data, expected, transfer_at_ack));
+    if (count_at_ack >= COUNT_RANGE - 64 && count_at_ack < COUNT_RANGE && int'(data[15:0]) > highest_before_wrap)
+      highest_before_wrap = int'(data[15:0]);
+    if (count_at_ack >= COUNT_RANGE && count_at_ack < COUNT_RANGE + 64 && int'(data[15:0]) < lowest_after_wrap)
+      lowest_after_wrap = int'(data[15:0]);
+  endtask
+
+  task automatic write_results(logic [31:0] data, logic [3:0] strobe);
+    logic error;
+    logic [31:0] ignored;
+    access(1, RESULTS, data, strobe, error, ignored);
+    if (error !== 1'b1)
+      fail($sformatf("write of 0x%08h to RESULTS with strobe %b not refused", data, strobe));
+  endtask
+
+  task automatic core_reset(int cycles);
+    @(negedge clk);
+    rst_n = 0;
+    repeat (cycles) @(negedge clk);
+    rst_n = 1;
+    while (!access_link)
+      @(negedge clk);
+  endtask
+
+  task automatic finish();
+    $display("results counter: %0d reads, %0d on a transfer cycle, wrap from %0d to %0d", reads, reads_on_transfer,
+             highest_before_wrap, lowest_after_wrap);
+    if (failures == 0)
+      $display("results counter PASS");
+    else
+      $display("results counter FAIL: %0d", failures);
+    $finish;
+  endtask
+
+  initial begin
+    failures = 0;
+    cycle = 0;
+    counted = 0;
+    edge_count = 0;
+    edge_transfer = 0;
+    count_at_ack = 0;
+    transfer_at_ack = 0;
+    ack_seen = 0;
+    reads = 0;
+    reads_on_transfer = 0;
+    highest_before_wrap = -1;
+    lowest_after_wrap = COUNT_RANGE;
+    rst_n = 0;
+    scan_mode = 0;
+    access_request = 0;
+    access_address = '0;
+    access_wdata = '0;
+    access_wstrb = '0;
+    access_write = 0;
+    tile_current = 0;
+    current_slot = 0;
+    current_set = 0;
+    tile_pending = 0;
+    tile_error = 0;
+    slot_use = '0;
+    set_use = '0;
+    result_transfer = 0;
+    coef_done = 0;
+    coef_rdata = '0;
+    repeat (4) @(negedge clk);
+    rst_n = 1;
+    while (!access_link)
+      @(negedge clk);
+
+    // reset value, then transfers in a random pattern, with the refused writes between reads
+    read_results("after reset");
+    fork
+      repeat (3000) begin
+        @(negedge clk);
+        result_transfer = $urandom_range(0, 1);
+      end
+      repeat (60) begin
+        read_results("random transfers");
+        write_results(32'h0000_0000, 4'hf);
+        write_results(32'hffff_ffff, 4'hf);
+        write_results(32'h0000_0001, 4'h1);
+        read_results("after refused writes");
+      end
+    join
+
+    // held high to the wrap, with reads spread over the count and then back to back across the wrap
+    @(negedge clk);
+    result_transfer = 1;
+    while (counted < COUNT_RANGE - 40) begin
+      read_results("count rising");
+      for (int step = 0; step < 4000 && counted < COUNT_RANGE - 40; step++)
+        @(negedge clk);
+    end
+    while (counted < COUNT_RANGE + 40)
+      read_results("across the wrap");
+    if (highest_before_wrap < COUNT_RANGE - 8 || lowest_after_wrap > 8)
+      fail($sformatf("reads near the wrap saw %0d before it and %0d after it", highest_before_wrap,
+                     lowest_after_wrap));
+
+    // a core reset while transfers go on clears the count, which then counts again
+    core_reset(6);
+    read_results("after a core reset with transfers");
+    @(negedge clk);
+    result_transfer = 0;
+    read_results("transfers stopped");
+    read_results("transfers stopped");
+    write_results(32'h0000_0000, 4'hf);
+    read_results("after a refused write");
+    core_reset(3);
+    read_results("after a core reset");
+    result_transfer = 1;
+    repeat (5) read_results("counting again");
+    finish();
+  end
+endmodule
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
index b532c07..9e6a112 100755
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -1,7 +1,7 @@
 #!/bin/sh
-# Unit tests: reference model arithmetic, lookup latency, divider cycle count, the testbench's runs with probes
-# inside the RTL, and proofs of the evaluator's division hand-off. Builds under build/unit. With the argument
-# 'cases' the probes and proofs are also run on the faulty copies of tests/cases, where they must fail.
+# Unit tests: reference model arithmetic, lookup latency, divider cycle count, the RESULTS counter and its wrap,
+# the testbench's runs with probes inside the RTL, and proofs of the evaluator's division hand-off. Builds under build/unit. With the argument
+# 'cases' the probes, the proofs and the testbench's results run are also run on the faulty copies of tests/cases, where they must fail.
 set -e
 cd "$(dirname "$0")/../.."
 out=build/unit
@@ -31,6 +31,16 @@ for test in model lookup divider; do
   fi
 done
 
+# RESULTS counted across its wrap, through the access handshake
+if sh tests/unit/results_counter.sh rtl $out/results > $out/results.log 2>&1; then
+  cat $out/results.log
+  echo "results passed"
+else
+  cat $out/results.log
+  echo "results failed"
+  status=1
+fi
+
 # every run of the testbench with the probes of bench_probes.sv
 if sh tests/unit/probe_bench.sh rtl $out/probes > $out/probes.log 2>&1; then
   cat $out/probes.log
@@ -54,7 +64,7 @@ fi
 
 # the faulty copies
 if [ "${1:-}" = cases ]; then
-  for case in bench_probes_faults evaluator_proofs_faults; do
+  for case in bench_probes_faults evaluator_proofs_faults results_counter_faults results_read_edge_faults; do
     if sh tests/cases/$case.sh $out/cases/$case > $out/$case.log 2>&1; then
       cat $out/$case.log
       echo "$case passed"
