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
 
@@ -29,6 +30,9 @@
   localparam int BIST_START_CYCLES = 8;
   localparam int BIST_HOLD_CYCLES = 15300;
 
+  // Cycles from the run bit update to the end of a whole run
+  localparam int BIST_RUN_CYCLES = 15600;
+
   // TAP instructions and registers
   localparam int IR_LENGTH = 4;
   localparam logic [3:0] IR_IDCODE = 4'h1;
@@ -155,7 +159,7 @@
 
   task automatic load_segment(int index);
     string folder;
-    folder = $sformatf("tests/cases/%s", test_name);
+    folder = $sformatf("%s/%s", CASE_FOLDER, test_name);
     foreach (stimulus[n]) begin
       stimulus[n] = '1;
     end
@@ -305,7 +309,9 @@
 
   function automatic void compare_record();
     bit same;
+    string cap_note;
     record_cycles.push_back(cycle);
+    cap_note = check_rank_cap();
     if (record_index >= expected_count) begin
       report_error($sformatf("segment %0d: unexpected record %0d: %h %h %h (%s)", segment, record_index,
                              record[0], record[1], record[2], describe(record[0])));
@@ -315,7 +321,8 @@
         same &= record[n] == expected[RECORD_BEATS * record_index + n];
       end
       if (same) begin
-        $display("[%0d] segment %0d record %0d matches: %s", cycle, segment, record_index, describe(record[0]));
+        $display("[%0d] segment %0d record %0d matches: %s%s", cycle, segment, record_index, describe(record[0]),
+                 cap_note);
       end else begin
         report_error($sformatf("segment %0d record %0d differs: got %h %h %h (%s), expected %h %h %h (%s)",
                                segment, record_index, record[0], record[1], record[2], describe(record[0]),
@@ -410,6 +417,150 @@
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
@@ -421,6 +572,7 @@
   // A run may hold the core from the start of any write of 1 to the run bit
   // until rst_n aborts it (design-for-test guide, Running MBIST and Resets).
   // A write that is still going when rst_n falls may start a run after it.
+  // A write made while test_mode is high starts nothing (Modes).
   bit   bist_possible = 1'b0;
   int   run_writes = 0;
 
@@ -530,6 +682,7 @@
     cycle++;
     check_bus();
     check_channel();
+    track_rank_cap();
     check_result();
     check_ready_rule();
     if (cycle > watchdog_cycles) begin
@@ -814,8 +967,10 @@
   task automatic write_run_bit(logic value);
     logic [63:0] captured;
     int resets_before;
+    bit may_start;
     resets_before = tap_resets;
-    if (value) begin
+    may_start = value && !test_mode;
+    if (may_start) begin
       bist_possible = 1'b1;
       run_writes++;
     end
@@ -825,7 +980,7 @@
       report_error($sformatf("MBIST_CTRL captured %b, run bit should be %b", captured[0], run_bit));
     end
     run_bit = tap_resets == resets_before ? value : 1'b0;
-    if (value) begin
+    if (may_start) begin
       run_writes--;
     end
   endtask
@@ -838,6 +993,96 @@
     fails = captured[MACROS:1];
   endtask
 
+  // Capture MBIST_STATUS with rst_n falling about advance_ns before the
+  // capturing tck edge. Done must come with the final fail bits, or the word
+  // must be 0.
+  task automatic read_status_across_reset(real advance_ns, int next_segment);
+    logic [63:0] captured;
+    logic done;
+    logic [MACROS-1:0] fails;
+    realtime capture_time;
+    realtime fall_time;
+    real advance;
+    load_instruction(IR_MBIST_STATUS);
+    fork
+      shift_dr(64'h0, STATUS_LENGTH, captured);
+      begin
+        // Find the capture, on the third rising edge of shift_dr
+        @(negedge tck);
+        capture_time = $realtime + 2.5 * 20.0;
+
+        // Start one clk period early, as core_reset waits for an edge first
+        #(2.5 * 20.0 - advance_ns - period_ns);
+        core_reset(next_segment);
+      end
+      begin
+        @(negedge rst_n);
+        fall_time = $realtime;
+      end
+    join
+
+    // Check the fall time, then every bit of the word
+    advance = capture_time - fall_time;
+    if (advance < 1.0 || advance > 2.5 * 20.0) begin
+      report_error($sformatf("rst_n fell %0.2f ns before the status capture, outside the test window", advance));
+    end
+    done = captured[0];
+    fails = captured[MACROS:1];
+    if (done ? fails != expected_fails : fails != '0) begin
+      report_error($sformatf("status captured %0.2f ns after rst_n fell: done %0d fails %h, expected fails %h", advance,
+                             done, fails, expected_fails));
+    end else begin
+      $display("[%0d] status captured %0.2f ns after rst_n fell: done %0d fails %h", cycle, advance, done, fails);
+    end
+  endtask
+
+  // Request MBIST in scan capture mode and check that no run starts, then or
+  // when test_mode falls with the run bit still 1
+  task automatic request_bist_in_scan_mode();
+    logic done;
+    logic [MACROS-1:0] fails;
+    int low;
+    @(negedge clk);
+    test_mode = 1'b1;
+    $display("[%0d] test_mode high, run bit written 0 then 1", cycle);
+    write_run_bit(1'b0);
+    write_run_bit(1'b1);
+
+    // Wait for a whole run with the core in normal operation
+    low = 0;
+    repeat (BIST_RUN_CYCLES) begin
+      @(posedge clk);
+      low += int'(!ch_tready);
+    end
+    if (low > 0) begin
+      report_error($sformatf("ch_tready low in %0d cycles after a run bit write with test_mode high", low));
+    end
+    read_status(done, fails);
+    if (done || fails != '0) begin
+      report_error($sformatf("status after a run bit write with test_mode high: done %0d fails %h", done, fails));
+    end else begin
+      $display("[%0d] no MBIST run with test_mode high", cycle);
+    end
+
+    // Drop test_mode with the run bit left at 1
+    @(negedge clk);
+    test_mode = 1'b0;
+    low = 0;
+    repeat (2 * BIST_START_CYCLES) begin
+      @(posedge clk);
+      low += int'(!ch_tready);
+    end
+    read_status(done, fails);
+    if (low > 0 || !ch_tready) begin
+      report_error($sformatf("ch_tready low in %0d cycles after test_mode fell with the run bit at 1", low));
+    end
+    if (done || fails != '0) begin
+      report_error($sformatf("status after test_mode fell with the run bit at 1: done %0d fails %h", done, fails));
+    end else begin
+      $display("[%0d] no MBIST run when test_mode fell with the run bit at 1", cycle);
+    end
+  endtask
+
   // MBIST control
 
   // Start a run and hold the handshake checks open until the core is held
@@ -952,9 +1197,9 @@
   endtask
 
   task automatic run_ordering();
-    watchdog_cycles = 17 * UE_CYCLES_GOAL;
+    watchdog_cycles = 41 * UE_CYCLES_GOAL;
     power_up(0);
-    wait_segment(6 * UE_CYCLES_GOAL);
+    wait_segment(18 * UE_CYCLES_GOAL);
 
     // Repeat with gaps and result stalls, which must give the same records.
     // The pauses and stalls are fractions of a sounding period, so that the
@@ -964,7 +1209,7 @@
     gap_percent = 20;
     fork
       begin
-        wait_segment(10 * UE_CYCLES_GOAL);
+        wait_segment(22 * UE_CYCLES_GOAL);
       end
       begin
         while (record_index < expected_count) begin
@@ -986,9 +1231,9 @@
   endtask
 
   task automatic run_edges();
-    watchdog_cycles = 22 * UE_CYCLES_GOAL;
+    watchdog_cycles = 26 * UE_CYCLES_GOAL;
     power_up(0);
-    wait_segment(21 * UE_CYCLES_GOAL);
+    wait_segment(25 * UE_CYCLES_GOAL);
   endtask
 
   task automatic run_backpressure();
@@ -1017,7 +1262,7 @@
   endtask
 
   task automatic run_reset();
-    watchdog_cycles = 10 * UE_CYCLES_GOAL;
+    watchdog_cycles = 12 * UE_CYCLES_GOAL;
     gap_percent = 50;
     power_up(0);
 
@@ -1031,7 +1276,7 @@
     gap_percent = 0;
     core_reset(1);
     ready_mode = READY_ON;
-    wait_segment(2 * UE_CYCLES_GOAL);
+    wait_segment(3 * UE_CYCLES_GOAL);
 
     // Resets at random points of the next loads
     gap_percent = 30;
@@ -1039,7 +1284,7 @@
       wait_cycles($urandom_range(2500, 20));
       core_reset(1);
     end
-    wait_segment(2 * UE_CYCLES_GOAL);
+    wait_segment(3 * UE_CYCLES_GOAL);
   endtask
 
   task automatic run_tap();
@@ -1151,8 +1396,9 @@
     finish_bist(30000);
     wait_segment(UE_CYCLES_GOAL * 13 / 2);
 
-    // rst_n alone with the run bit left at 1 starts nothing
-    core_reset(0);
+    // rst_n alone with the run bit left at 1 starts nothing. A status capture
+    // 30 ns after its fall must still give the final fail bits.
+    read_status_across_reset(30.0, 0);
     wait_segment(4000);
     read_status(done, fails);
     if (done || fails != '0) begin
@@ -1162,7 +1408,11 @@
     core_reset(1);
     wait_segment(4000);
 
-    // rst_n aborts a run
+    // Request a run in scan capture mode
+    request_bist_in_scan_mode();
+
+    // rst_n aborts a run. The start also shows that the run bit starts runs
+    // again once test_mode is low.
     write_run_bit(1'b0);
     start_bist(1);
     wait_cycles(3000);
@@ -1187,6 +1437,10 @@
       report_error($sformatf("restarted MBIST done after %0d cycles", cycle - restart_cycle));
     end
     wait_segment(4000);
+
+    // Capture the status 5 ns after a fall of rst_n
+    read_status_across_reset(5.0, 0);
+    wait_segment(4000);
   endtask
 
   task automatic run_mbist_traffic();
@@ -1248,6 +1502,7 @@
 
     $display("[%0d] %0d beats accepted, %0d TAP steps", cycle, beats_accepted, tap_steps);
     $display("[%0d] ch_tready checked between packets in %0d cycles", cycle, ready_checks);
+    report_rank_cap();
     if (beats_accepted > 0 && ready_checks == 0) begin
       report_error("the ch_tready rule between packets was never checked");
     end
