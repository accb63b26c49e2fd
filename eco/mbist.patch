--- a/rtl/psu.sv
+++ b/rtl/psu.sv
@@ -94,6 +94,7 @@
     .clk         (clk),
     .rst         (core_rst),
     .run_sync    (mbist_run_sync),
+    .test_mode   (test_mode),
     .bist_active (bist_active),
     .bist_group  (bist_group),
     .bist_ce     (bist_ce),
--- a/rtl/psu_mbist.sv
+++ b/rtl/psu_mbist.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        run_sync,
+  input  logic        test_mode,
   output logic        bist_active,
   output logic [2:0]  bist_group,
   output logic        bist_ce,
@@ -24,13 +25,26 @@
   } state_t;
 
   // Detect a rising run bit
-  // The reference flop is set by reset, so a run bit that is still 1 when reset ends
-  // starts nothing.
-  logic run_reference;
-  logic start;
+  // The reference flop is set by reset and for three cycles after it, so a run bit that is still
+  // 1 when reset ends starts nothing. The run synchronizer takes rst_n as its own clear and can
+  // leave it up to two edges after the reset synchronizer, and then needs one more edge to settle.
+  logic [1:0] settle_count;
+  logic       settled;
+  logic       run_reference;
+  logic       start;
+
+  assign settled = (settle_count == 2'd3);
 
   always_ff @(posedge clk) begin
     if (rst) begin
+      settle_count <= 2'd0;
+    end else if (!settled) begin
+      settle_count <= settle_count + 2'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || !settled) begin
       run_reference <= 1'b1;
     end else begin
       run_reference <= run_sync;
@@ -76,6 +90,13 @@
       bist_group  <= 3'b000;
       bist_clear  <= 1'b0;
       done        <= 1'b0;
+    end else if (test_mode) begin
+      // Stop in the scan modes
+      // The wrappers ignore BIST there, so a run would end with done set and no macro tested.
+      state       <= IDLE;
+      bist_active <= 1'b0;
+      bist_group  <= 3'b000;
+      bist_clear  <= 1'b0;
     end else if (start) begin
       state       <= MARCH;
       bist_active <= 1'b1;
--- a/rtl/psu_sram.sv
+++ b/rtl/psu_sram.sv
@@ -158,10 +158,12 @@
   end
 
   // Hold the fail flag
+  // Only the start of a run clears it. A reset clears done, which the TAP sees two tck edges
+  // later, so a flag cleared by reset could be read as passing behind a done that is still 1.
   logic fail;
 
   always_ff @(posedge clk) begin
-    if (rst || bist_clear) begin
+    if (bist_clear) begin
       fail <= 1'b0;
     end else if (check_late && slice_mismatch != 8'd0) begin
       fail <= 1'b1;
