diff -ru a/rtl/psu.sv b/rtl/psu.sv
--- a/rtl/psu.sv
+++ b/rtl/psu.sv
@@ -143,6 +143,7 @@
   logic [31:0]  desc_noise;
   logic         desc_identity;
   logic         desc_error;
+  logic [1:0]   desc_cap;
 
   // No beat is accepted once rst_n has fallen or while BIST holds the core.
   assign ch_tready = in_tready & rst_async_n & ~bist_sel;
@@ -170,7 +171,8 @@
     .desc_ue       (desc_ue),
     .desc_noise    (desc_noise),
     .desc_identity (desc_identity),
-    .desc_error    (desc_error)
+    .desc_error    (desc_error),
+    .desc_cap      (desc_cap)
   );
 
   // corner-turn buffer
@@ -233,6 +235,7 @@
   logic [31:0]           ctx_noise;
   logic                  ctx_identity;
   logic                  ctx_error;
+  logic [1:0]            ctx_cap;
   logic                  rec_space;
 
   psu_seq #(
@@ -247,6 +250,7 @@
     .desc_noise      (desc_noise),
     .desc_identity   (desc_identity),
     .desc_error      (desc_error),
+    .desc_cap        (desc_cap),
     .page_release    (page_release),
     .rd_en           (rd_en),
     .rd_page         (rd_page),
@@ -270,6 +274,7 @@
     .ctx_noise       (ctx_noise),
     .ctx_identity    (ctx_identity),
     .ctx_error       (ctx_error),
+    .ctx_cap         (ctx_cap),
     .rec_space       (rec_space)
   );
 
@@ -368,6 +373,7 @@
     .ctx_noise    (ctx_noise),
     .ctx_identity (ctx_identity),
     .ctx_error    (ctx_error),
+    .ctx_cap      (ctx_cap),
     .rec_space    (rec_space),
     .lane_valid   (lane_valid),
     .lane_take    (lane_take),
diff -ru a/rtl/psu_in.sv b/rtl/psu_in.sv
--- a/rtl/psu_in.sv
+++ b/rtl/psu_in.sv
@@ -22,7 +22,8 @@
   output logic [4:0]   desc_ue,
   output logic [31:0]  desc_noise,
   output logic         desc_identity,
-  output logic         desc_error
+  output logic         desc_error,
+  output logic [1:0]   desc_cap
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -159,6 +160,19 @@
     end
   end
 
+  // Rank cap table
+  logic [1:0] cap_table [32];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int ue = 0; ue < 32; ue++) begin
+        cap_table[ue] <= 2'd0;
+      end
+    end else if (config_valid) begin
+      cap_table[stage_ue] <= wr_data[34:33];
+    end
+  end
+
   // Take the snapshot
   // A noise variance of 0 is passed on as 1, which is how every later stage reads it.
   logic [31:0] snapshot_noise;
@@ -200,6 +214,18 @@
   assign desc_valid = (queue_count != '0);
   assign {desc_page, desc_ue, desc_noise, desc_identity, desc_error} = queue[queue_head];
 
+  // Queue the rank cap beside each entry
+  // A malformed sounding queues code 0, as it queues no noise variance.
+  logic [1:0] queue_cap [QUEUE_DEPTH];
+
+  always_ff @(posedge clk) begin
+    if (push) begin
+      queue_cap[queue_tail] <= end_malformed ? 2'd0 : cap_table[stage_ue];
+    end
+  end
+
+  assign desc_cap = queue_cap[queue_head];
+
   // Reserve queue entries at the port
   // A sounding holds its entry from its first beat, so the count is complete at every packet
   // start even while the last beats are still in the stage registers.
diff -ru a/rtl/psu_sel.sv b/rtl/psu_sel.sv
--- a/rtl/psu_sel.sv
+++ b/rtl/psu_sel.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]             ctx_noise,
   input  logic                    ctx_identity,
   input  logic                    ctx_error,
+  input  logic [1:0]              ctx_cap,
   output logic                    rec_space,
 
   // lane results
@@ -82,6 +83,7 @@
   logic [2:0]  entry_rank     [RECORDS];
   logic [3:0]  entry_mask     [RECORDS];
   logic [23:0] entry_capacity [RECORDS][4];
+  logic [1:0]  entry_cap      [RECORDS];
 
   logic [RECORDS-1:0]     entry_pending;
   logic [RECORDS-1:0]     entry_done;
@@ -108,6 +110,12 @@
   end
 
   always_ff @(posedge clk) begin
+    if (ctx_push) begin
+      entry_cap[push_pointer] <= ctx_cap;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       push_pointer <= '0;
     end else if (ctx_push) begin
@@ -663,13 +671,47 @@
   end
 
   // Choose the rank
-  // A later rank wins only with a strictly larger capacity.
+  // A rank wins over every lower allowed rank with a strictly larger capacity, and over every
+  // higher allowed rank with an equal or larger one, so a tie goes to the lower rank. Cap code 0
+  // allows every rank, and code c the ranks up to c. The six comparisons run side by side, because
+  // a chain of three compare-and-select steps with the cap missed the clock on the routed layout.
+  logic [1:0] cap_code;
+  logic [1:0] last_rank;
+  logic [3:0] allowed;
+  logic       above [4][4];
+  logic [3:0] wins;
   logic [1:0] best_rank;
 
+  assign cap_code = entry_cap[process_pointer];
+  assign last_rank = (cap_code == 2'd0) ? 2'd3 : cap_code - 2'd1;
+
+  always_comb begin
+    for (int n = 0; n < 4; n++) begin
+      allowed[n] = 2'(n) <= last_rank;
+      for (int m = 0; m < 4; m++) begin
+        above[n][m] = capacity[n] > capacity[m];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int n = 0; n < 4; n++) begin
+      wins[n] = allowed[n];
+      for (int m = 0; m < 4; m++) begin
+        if (m < n && allowed[m] && !above[n][m]) begin
+          wins[n] = 1'b0;
+        end
+        if (m > n && allowed[m] && above[m][n]) begin
+          wins[n] = 1'b0;
+        end
+      end
+    end
+  end
+
   always_comb begin
     best_rank = 2'd0;
     for (int n = 1; n < 4; n++) begin
-      if (capacity[n] > capacity[best_rank]) begin
+      if (wins[n]) begin
         best_rank = 2'(n);
       end
     end
diff -ru a/rtl/psu_seq.sv b/rtl/psu_seq.sv
--- a/rtl/psu_seq.sv
+++ b/rtl/psu_seq.sv
@@ -12,6 +12,7 @@
   input  logic [31:0]           desc_noise,
   input  logic                  desc_identity,
   input  logic                  desc_error,
+  input  logic [1:0]            desc_cap,
   output logic [1:0]            page_release,
   output logic                  rd_en,
   output logic                  rd_page,
@@ -35,6 +36,7 @@
   output logic [31:0]           ctx_noise,
   output logic                  ctx_identity,
   output logic                  ctx_error,
+  output logic [1:0]            ctx_cap,
   input  logic                  rec_space
 );
 
@@ -214,6 +216,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (desc_ready) begin
+      ctx_cap <= desc_error ? 2'd0 : desc_cap;
+    end
+  end
+
   // Start the lanes one cycle apart
   always_ff @(posedge clk) begin
     if (rst) begin
