Functional ECO 1, the RESULTS register: a diff of rtl/ and doc/ against the frozen design (git diff main eco-src -- rtl doc).
make eco applies every eco/*.patch in name order to a copy of the frozen sources with patch -p1.

diff --git a/doc/interface.rst b/doc/interface.rst
index a4bc6e3..c34fccc 100644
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
@@ -181,6 +188,11 @@ Coefficient sets
 Write and read together
   The slave performs one access at a time, the write first when both wait.
 
+Result counter
+  The core takes a read's data in one ``clk`` cycle of the access. A result sent in
+  that same cycle is not yet counted in the value returned, so the read returns the
+  count before that cycle's transfer and the next read includes it.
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
