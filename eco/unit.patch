--- a/tests/unit/psu_lint_top.sv
+++ b/tests/unit/psu_lint_top.sv
@@ -70,6 +70,7 @@
     .clk        (clk),
     .rst        (rst),
     .run_sync   (run_sync),
+    .test_mode  (test_mode),
     .bist_active(bist_active),
     .bist_group (bist_group),
     .bist_ce    (bist_ce),
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -11,7 +11,7 @@
 
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-  tests=(lint tb_psu_sram tb_psu_tap tb_psu_mbist tb_psu_misc)
+  tests=(lint tb_psu_sram tb_psu_tap tb_psu_mbist tb_psu_misc tb_psu_run_start)
 fi
 
 if [ ! -f "$cells" ]; then
--- a/tests/unit/tb_psu_mbist.sv
+++ b/tests/unit/tb_psu_mbist.sv
@@ -5,6 +5,7 @@
   logic        clk = 1'b0;
   logic        rst = 1'b1;
   logic        run_sync = 1'b0;
+  logic        test_mode = 1'b0;
   logic        bist_active;
   logic [2:0]  bist_group;
   logic        bist_ce;
--- a/tests/unit/tb_psu_sram.sv
+++ b/tests/unit/tb_psu_sram.sv
@@ -322,13 +322,22 @@
     dut.macro.fault_on = 1'b0;
     gated.macro.fault_on = 1'b0;
 
-    // Clear the flag with reset
+    // Keep the flag through reset
     rst = 1'b1;
     cycle(1'b0);
     rst = 1'b0;
     cycle(1'b0);
+    if (bist_fail !== 1'b1) begin
+      fail("reset cleared the flag");
+    end
+
+    // Clear the flag at the start of a run
+    bist_clear = 1'b1;
+    cycle(1'b0);
+    idle();
+    cycle(1'b0);
     if (bist_fail !== 1'b0) begin
-      fail("reset did not clear the flag");
+      fail("start of a run did not clear the flag");
     end
 
     if (errors != 0) begin
