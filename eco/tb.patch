diff -ru a/tb/psu_tb.sv b/tb/psu_tb.sv
--- a/tb/psu_tb.sv
+++ b/tb/psu_tb.sv
@@ -6,8 +6,9 @@
   parameter int LANES = 2
 );
 
-  // Case file sizes
-  localparam int STIMULUS_DEPTH = 16384;
+  // Case files and their sizes
+  localparam string CASE_FOLDER = "tests/cases/cap";
+  localparam int STIMULUS_DEPTH = 32768;
   localparam int EXPECTED_DEPTH = 192;
   localparam int ERROR_LIMIT = 10;
 
@@ -155,7 +156,7 @@
 
   task automatic load_segment(int index);
     string folder;
-    folder = $sformatf("tests/cases/%s", test_name);
+    folder = $sformatf("%s/%s", CASE_FOLDER, test_name);
     foreach (stimulus[n]) begin
       stimulus[n] = '1;
     end
@@ -305,7 +306,9 @@
 
   function automatic void compare_record();
     bit same;
+    string cap_note;
     record_cycles.push_back(cycle);
+    cap_note = check_rank_cap();
     if (record_index >= expected_count) begin
       report_error($sformatf("segment %0d: unexpected record %0d: %h %h %h (%s)", segment, record_index,
                              record[0], record[1], record[2], describe(record[0])));
@@ -315,7 +318,8 @@
         same &= record[n] == expected[RECORD_BEATS * record_index + n];
       end
       if (same) begin
-        $display("[%0d] segment %0d record %0d matches: %s", cycle, segment, record_index, describe(record[0]));
+        $display("[%0d] segment %0d record %0d matches: %s%s", cycle, segment, record_index, describe(record[0]),
+                 cap_note);
       end else begin
         report_error($sformatf("segment %0d record %0d differs: got %h %h %h (%s), expected %h %h %h (%s)",
                                segment, record_index, record[0], record[1], record[2], describe(record[0]),
@@ -410,6 +414,150 @@
     end
   endfunction
 
+  // Rank cap of each record
+  // The bench follows each UE's rank cap code through the configurations that
+  // it sees accepted and takes a snapshot where a sounding ends. Codes and
+  // snapshots are dropped while rst_n is low and while the core is held for
+  // MBIST, which loses every sounding in flight.
+  localparam int UES = 32;
+  localparam int RANKS = 4;
+
+  typedef struct packed {
+    logic [4:0] ue;
+    logic       error;
+    logic [1:0] code;
+  } cap_snapshot_t;
+
+  logic [1:0]    cap_code [UES] = '{default: 2'd0};
+  cap_snapshot_t cap_snapshots [$];
+  bit            cap_in_packet = 1'b0;
+  bit            cap_counting = 1'b0;
+  int            cap_beats = 0;
+  logic [4:0]    cap_ue = '0;
+  int            cap_records [4][RANKS + 1] = '{default: '{default: 0}};
+  int            cap_lowered = 0;
+  int            cap_ties = 0;
+
+  function automatic void track_rank_cap();
+    if (!rst_n || bist_active) begin
+      foreach (cap_code[ue]) begin
+        cap_code[ue] = 2'd0;
+      end
+      cap_snapshots.delete();
+      cap_in_packet = 1'b0;
+      cap_counting = 1'b0;
+      return;
+    end
+    if (!(ch_tvalid && ch_tready)) begin
+      return;
+    end
+
+    // Write the code on a configuration's first beat
+    if (!cap_in_packet) begin
+      cap_ue = ch_tuser[5:1];
+      cap_counting = !ch_tuser[0];
+      cap_beats = 0;
+      if (ch_tuser[0]) begin
+        cap_code[cap_ue] = ch_tdata[34:33];
+      end
+    end
+    cap_in_packet = !ch_tlast;
+
+    // Take the snapshot on the beat that ends a sounding
+    if (cap_counting) begin
+      cap_beats++;
+      if (ch_tlast || cap_beats == SOUNDING_BEATS) begin
+        cap_snapshots.push_back('{ue: cap_ue, error: !(ch_tlast && cap_beats == SOUNDING_BEATS),
+                                  code: cap_code[cap_ue]});
+        cap_counting = 1'b0;
+      end
+    end
+  endfunction
+
+  function automatic string check_rank_cap();
+    cap_snapshot_t snapshot;
+    logic [31:0] capacity [RANKS];
+    int limit;
+    int best;
+    int uncapped;
+    int rank;
+    if (cap_snapshots.size() == 0) begin
+      report_error($sformatf("record of ue %0d with no sounding ended before it", record[0][4:0]));
+      return "";
+    end
+    snapshot = cap_snapshots.pop_front();
+    if (record[0][4:0] != snapshot.ue) begin
+      report_error($sformatf("record of ue %0d where the next sounding ended was of ue %0d", record[0][4:0],
+                             snapshot.ue));
+      return "";
+    end
+
+    // An error record carries its UE and error flag alone
+    if (snapshot.error) begin
+      if (record[0] != (64'(snapshot.ue) | 64'h1_0000) || record[1] != '0 || record[2] != '0) begin
+        report_error($sformatf("error record of ue %0d carries more: %h %h %h", snapshot.ue, record[0], record[1],
+                               record[2]));
+      end
+      return "";
+    end
+
+    // Find the best rank within the cap and without it
+    capacity = '{record[1][31:0], record[1][63:32], record[2][31:0], record[2][63:32]};
+    limit = snapshot.code == 2'd0 ? RANKS : int'(snapshot.code);
+    best = 1;
+    uncapped = 1;
+    for (int n = 2; n <= RANKS; n++) begin
+      if (capacity[n - 1] > capacity[uncapped - 1]) begin
+        uncapped = n;
+      end
+      if (n <= limit && capacity[n - 1] > capacity[best - 1]) begin
+        best = n;
+      end
+    end
+    rank = int'(record[0][10:8]);
+    if (rank != best) begin
+      report_error($sformatf("ue %0d has rank %0d under cap code %0d, but its capacities %0d %0d %0d %0d give rank %0d",
+                             snapshot.ue, rank, snapshot.code, capacity[0], capacity[1], capacity[2], capacity[3],
+                             best));
+    end
+    if ($countones(record[0][15:12]) != rank) begin
+      report_error($sformatf("ue %0d has mask %b for rank %0d", snapshot.ue, record[0][15:12], rank));
+    end
+
+    // Count the code against the uncapped rank
+    cap_records[snapshot.code][uncapped]++;
+    if (best < uncapped) begin
+      cap_lowered++;
+    end
+    for (int n = best + 1; n <= limit; n++) begin
+      if (capacity[n - 1] == capacity[best - 1]) begin
+        cap_ties++;
+        break;
+      end
+    end
+    return $sformatf(", cap code %0d, uncapped rank %0d", snapshot.code, uncapped);
+  endfunction
+
+  function automatic void report_rank_cap();
+    int checked;
+    int capped;
+    checked = 0;
+    capped = 0;
+    for (int code = 0; code < 4; code++) begin
+      $display("[%0d] cap code %0d on uncapped ranks 1 to 4: %0d %0d %0d %0d records", cycle, code,
+               cap_records[code][1], cap_records[code][2], cap_records[code][3], cap_records[code][4]);
+      for (int n = 1; n <= RANKS; n++) begin
+        checked += cap_records[code][n];
+        capped += code == 0 ? 0 : cap_records[code][n];
+      end
+    end
+    $display("[%0d] rank cap checked on %0d records: %0d under a cap, %0d lowered by it, %0d decided by a tie",
+             cycle, checked, capped, cap_lowered, cap_ties);
+    if (checked > 0 && capped == 0) begin
+      report_error("no record ran under a rank cap");
+    end
+  endfunction
+
   // ch_tready between packets (interface specification, section Streams).
   // The bench counts the pages that soundings hold and the soundings whose
   // record has not left. A malformed sounding's page is free from the second
@@ -530,6 +678,7 @@
     cycle++;
     check_bus();
     check_channel();
+    track_rank_cap();
     check_result();
     check_ready_rule();
     if (cycle > watchdog_cycles) begin
@@ -952,9 +1101,9 @@
   endtask
 
   task automatic run_ordering();
-    watchdog_cycles = 17 * UE_CYCLES_GOAL;
+    watchdog_cycles = 41 * UE_CYCLES_GOAL;
     power_up(0);
-    wait_segment(6 * UE_CYCLES_GOAL);
+    wait_segment(18 * UE_CYCLES_GOAL);
 
     // Repeat with gaps and result stalls, which must give the same records.
     // The pauses and stalls are fractions of a sounding period, so that the
@@ -964,7 +1113,7 @@
     gap_percent = 20;
     fork
       begin
-        wait_segment(10 * UE_CYCLES_GOAL);
+        wait_segment(22 * UE_CYCLES_GOAL);
       end
       begin
         while (record_index < expected_count) begin
@@ -986,9 +1135,9 @@
   endtask
 
   task automatic run_edges();
-    watchdog_cycles = 22 * UE_CYCLES_GOAL;
+    watchdog_cycles = 26 * UE_CYCLES_GOAL;
     power_up(0);
-    wait_segment(21 * UE_CYCLES_GOAL);
+    wait_segment(25 * UE_CYCLES_GOAL);
   endtask
 
   task automatic run_backpressure();
@@ -1017,7 +1166,7 @@
   endtask
 
   task automatic run_reset();
-    watchdog_cycles = 10 * UE_CYCLES_GOAL;
+    watchdog_cycles = 12 * UE_CYCLES_GOAL;
     gap_percent = 50;
     power_up(0);
 
@@ -1031,7 +1180,7 @@
     gap_percent = 0;
     core_reset(1);
     ready_mode = READY_ON;
-    wait_segment(2 * UE_CYCLES_GOAL);
+    wait_segment(3 * UE_CYCLES_GOAL);
 
     // Resets at random points of the next loads
     gap_percent = 30;
@@ -1039,7 +1188,7 @@
       wait_cycles($urandom_range(2500, 20));
       core_reset(1);
     end
-    wait_segment(2 * UE_CYCLES_GOAL);
+    wait_segment(3 * UE_CYCLES_GOAL);
   endtask
 
   task automatic run_tap();
@@ -1248,6 +1397,7 @@
 
     $display("[%0d] %0d beats accepted, %0d TAP steps", cycle, beats_accepted, tap_steps);
     $display("[%0d] ch_tready checked between packets in %0d cycles", cycle, ready_checks);
+    report_rank_cap();
     if (beats_accepted > 0 && ready_checks == 0) begin
       report_error("the ch_tready rule between packets was never checked");
     end
