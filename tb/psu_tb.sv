// Daegu-PSU top-level testbench

`timescale 1ns/1ps

module psu_tb #(
  parameter int LANES = 2
);

  // Case file sizes
  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 192;
  localparam int ERROR_LIMIT = 10;

  // Throughput goal
  localparam int UE_CYCLES_GOAL = 24576 / LANES;
  localparam int SOUNDING_BEATS = 1024;

  // Sign-off forbids overriding the design's parameters, so the design runs
  // at its own LANES. The workload fails when a UE takes less than halfway
  // between the periods of LANES and LANES + 1 lanes, so the two must agree.
  localparam int MORE_LANES_CYCLES = (24576 / LANES + 24576 / (LANES + 1)) / 2;

  // The interface specification lets ch_tready rise within 4 cycles of the
  // release, so the first beat may be taken on the fifth rising edge.
  localparam int RELEASE_EDGES = 5;

  // Cycles from the run bit update to the core being held for MBIST, and
  // the cycles that a run holds it at least (three groups of 5,120)
  localparam int BIST_START_CYCLES = 8;
  localparam int BIST_HOLD_CYCLES = 15300;

  // TAP instructions and registers
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] BYPASS_CODES [2] = '{4'hF, 4'h5};
  localparam logic [31:0] IDCODE = 32'h1D5C_0001;
  localparam int CONTROL_LENGTH = 1;
  localparam int STATUS_LENGTH = 25;
  localparam int MACROS = 24;

  // Record fields
  localparam int RECORD_BEATS = 3;

  // Clocks
  real period_ns = 0.8138;
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the TAP clock at an odd phase to the core clock
  initial begin
    #7.3;
    forever #10.0 tck = ~tck;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [255:0] ch_tdata = '0;
  logic [7:0]   ch_tuser = '0;
  logic         ch_tlast = 1'b0;
  logic         ch_tvalid = 1'b0;
  logic         ch_tready;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [511:0] ant_in_data = '0;
  logic         ant_in_valid = 1'b0;
  logic [6:0]   ant_in_side = '0;
  logic [511:0] ant_out_data;
  logic         ant_out_valid;
  logic [6:0]   ant_out_side;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  psu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ch_tdata      (ch_tdata),
    .ch_tuser      (ch_tuser),
    .ch_tlast      (ch_tlast),
    .ch_tvalid     (ch_tvalid),
    .ch_tready     (ch_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .ant_in_data   (ant_in_data),
    .ant_in_valid  (ant_in_valid),
    .ant_in_side   (ant_in_side),
    .ant_out_data  (ant_out_data),
    .ant_out_valid (ant_out_valid),
    .ant_out_side  (ant_out_side),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  int    seed = 1;
  int    faulty_macro = -1;
  int    errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit    test_done = 1'b0;

  function automatic void report_error(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // Case files

  logic [267:0] stimulus [STIMULUS_DEPTH];
  logic [63:0]  expected [EXPECTED_DEPTH];
  int           stimulus_count = 0;
  int           stimulus_passes = 1;
  int           stimulus_beats = 0;
  int           expected_count = 0;
  int           segment = -1;

  task automatic load_segment(int index);
    string folder;
    folder = $sformatf("tests/cases/%s", test_name);
    foreach (stimulus[n]) begin
      stimulus[n] = '1;
    end
    foreach (expected[n]) begin
      expected[n] = '1;
    end
    $readmemh($sformatf("%s/stimulus_%0d.hex", folder, index), stimulus);
    $readmemh($sformatf("%s/expected_%0d.hex", folder, index), expected);

    // Count up to the first word that the file did not fill
    stimulus_count = 0;
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][267:265] == 3'b000) begin
      stimulus_count++;
    end

    // A closing word marked 001 gives the number of passes over the beats
    stimulus_passes = 1;
    if (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][267:265] == 3'b001) begin
      stimulus_passes = int'(stimulus[stimulus_count][7:0]);
    end
    stimulus_beats = stimulus_count * stimulus_passes;
    expected_count = 0;
    while (RECORD_BEATS * expected_count < EXPECTED_DEPTH && expected[RECORD_BEATS * expected_count] != '1) begin
      expected_count++;
    end
    if (stimulus_beats == 0 || expected_count == 0) begin
      report_error($sformatf("case %s segment %0d has no stimulus or no expected records", folder, index));
    end
    segment = index;
    $display("[%0d] segment %0d: %0d beats in %0d passes, %0d records expected", cycle, index, stimulus_count,
             stimulus_passes, expected_count);
  endtask

  // Channel driver

  int   gap_percent = 0;
  int   beat_index = 0;
  bit   offering = 1'b0;
  bit   beat_taken = 1'b0;
  bit   last_taken = 1'b0;
  int   packet_count = 0;
  int   pause_left = 0;
  int   packet_pause [$];

  // Switch the driver and the record checker to a new segment. Call it only
  // while no transfer can complete (rst_n low or the core held for MBIST).
  task automatic select_segment(int index);
    load_segment(index);
    beat_index = 0;
    offering = 1'b0;
    beat_taken = 1'b0;
    last_taken = 1'b0;
    packet_count = 0;
    pause_left = 0;
    record_index = 0;
    beat_in_record = 0;
    record_cycles.delete();
  endtask

  function automatic void drive_channel();
    logic [511:0] noise;
    if (beat_taken) begin
      beat_index++;
      offering = 1'b0;
      beat_taken = 1'b0;
      if (last_taken) begin
        pause_left = packet_count < packet_pause.size() ? packet_pause[packet_count] : 0;
        packet_count++;
      end
    end
    if (!offering && pause_left > 0) begin
      pause_left--;
    end

    // Offer the next beat or leave the bus idle with noise on it
    if (!offering) begin
      // Never hold back a segment's first beat, which is offered through resets
      if (pause_left == 0 && beat_index < stimulus_beats
          && (beat_index == 0 || $urandom_range(99) >= gap_percent)) begin
        ch_tdata = stimulus[beat_index % stimulus_count][255:0];
        ch_tuser = stimulus[beat_index % stimulus_count][263:256];
        ch_tlast = stimulus[beat_index % stimulus_count][264];
        ch_tvalid = 1'b1;
        offering = 1'b1;
      end else begin
        noise = random_wide();
        ch_tvalid = 1'b0;
        ch_tdata = noise[255:0];
        ch_tuser = 8'($urandom);
        ch_tlast = 1'($urandom);
      end
    end
  endfunction

  // Result ready policy
  typedef enum {READY_ON, READY_OFF, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_ON;
  int ready_percent = 50;

  function automatic void drive_ready();
    case (ready_mode)
      READY_ON: res_tready = 1'b1;
      READY_OFF: res_tready = 1'b0;
      default: res_tready = $urandom_range(99) < ready_percent;
    endcase
  endfunction

  // Drive every input away from the rising edge
  always @(negedge clk) begin
    drive_channel();
    drive_ready();
    ant_in_data = random_wide();
    ant_in_valid = 1'($urandom);
    ant_in_side = 7'($urandom);
    scan_in = $urandom;
  end

  initial begin
    ant_in_data = random_wide();
    scan_in = $urandom;
  end

  // Checks at every rising edge

  logic [519:0] bus_history [2];
  bit   in_packet = 1'b0;
  bit   result_held = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  bit   bist_window = 1'b0;
  bit   bist_active = 1'b0;
  bit   first_beat_pending = 1'b0;
  longint release_cycle = 0;
  longint beats_accepted = 0;

  logic [63:0] record [RECORD_BEATS];
  int   beat_in_record = 0;
  int   record_index = 0;
  longint record_cycles [$];

  function automatic string describe(logic [63:0] first);
    if (first[16]) begin
      return $sformatf("ue %0d error", first[4:0]);
    end
    return $sformatf("ue %0d rank %0d mask %h identity %0d", first[4:0], first[10:8], first[15:12], first[17]);
  endfunction

  function automatic void compare_record();
    bit same;
    record_cycles.push_back(cycle);
    if (record_index >= expected_count) begin
      report_error($sformatf("segment %0d: unexpected record %0d: %h %h %h (%s)", segment, record_index,
                             record[0], record[1], record[2], describe(record[0])));
    end else begin
      same = 1'b1;
      for (int n = 0; n < RECORD_BEATS; n++) begin
        same &= record[n] == expected[RECORD_BEATS * record_index + n];
      end
      if (same) begin
        $display("[%0d] segment %0d record %0d matches: %s", cycle, segment, record_index, describe(record[0]));
      end else begin
        report_error($sformatf("segment %0d record %0d differs: got %h %h %h (%s), expected %h %h %h (%s)",
                               segment, record_index, record[0], record[1], record[2], describe(record[0]),
                               expected[RECORD_BEATS * record_index], expected[RECORD_BEATS * record_index + 1],
                               expected[RECORD_BEATS * record_index + 2], describe(expected[RECORD_BEATS * record_index])));
      end
    end
    record_index++;
  endfunction

  function automatic void check_bus();
    logic [519:0] now;
    now = {ant_out_side, ant_out_valid, ant_out_data};
    if (cycle >= 3 && now != bus_history[1]) begin
      report_error("ant_out differs from ant_in of two cycles earlier");
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = {ant_in_side, ant_in_valid, ant_in_data};
  endfunction

  function automatic void check_channel();
    bit quiet;
    quiet = !rst_n || bist_window || bist_active;
    if (in_packet && !ch_tready && !quiet) begin
      report_error("ch_tready fell within a packet");
    end
    if (bist_active && ch_tready) begin
      report_error("ch_tready high while the core is held for MBIST");
    end
    if (!rst_n) begin
      in_packet = 1'b0;
    end

    if (ch_tvalid && ch_tready) begin
      if (!rst_n) begin
        report_error("channel beat accepted while rst_n is low");
      end else begin
        beat_taken = 1'b1;
        last_taken = ch_tlast;
        in_packet = !ch_tlast;
        beats_accepted++;
        if (first_beat_pending) begin
          first_beat_pending = 1'b0;
          if (cycle - release_cycle > RELEASE_EDGES) begin
            report_error($sformatf("first beat after release taken on edge %0d", cycle - release_cycle));
          end else begin
            $display("[%0d] first beat after release taken on edge %0d", cycle, cycle - release_cycle);
          end
        end
      end
    end
    if (first_beat_pending && cycle - release_cycle > RELEASE_EDGES) begin
      first_beat_pending = 1'b0;
      report_error("first beat after release not taken in time");
    end
  endfunction

  function automatic void check_result();
    if (!rst_n && res_tvalid) begin
      report_error("res_tvalid high while rst_n is low");
    end
    if (bist_active && res_tvalid) begin
      report_error("res_tvalid high while the core is held for MBIST");
    end

    // Hold valid and data until the beat is taken
    if (result_held && rst_n && !bist_window) begin
      if (!res_tvalid) begin
        report_error("res_tvalid withdrawn before the beat was taken");
      end else if (res_tdata != held_data || res_tlast != held_last) begin
        report_error("res_tdata or res_tlast changed before the beat was taken");
      end
    end
    result_held = res_tvalid && !res_tready && rst_n;
    held_data = res_tdata;
    held_last = res_tlast;

    // Collect record beats
    if (res_tvalid && res_tready && rst_n) begin
      record[beat_in_record] = res_tdata;
      if (res_tlast != (beat_in_record == RECORD_BEATS - 1)) begin
        report_error($sformatf("res_tlast is %0d on record beat %0d", res_tlast, beat_in_record));
      end
      if (beat_in_record == RECORD_BEATS - 1) begin
        compare_record();
        beat_in_record = 0;
      end else if (res_tlast) begin
        beat_in_record = 0;
      end else begin
        beat_in_record++;
      end
    end
  endfunction

  // ch_tready between packets (interface specification, section Streams).
  // The bench counts the pages that soundings hold and the soundings whose
  // record has not left. A malformed sounding's page is free from the second
  // cycle after the beat that ends it. A complete sounding's page is held for
  // at least PAGE_HOLD_MIN cycles after its last beat and is free once its
  // record has left; in between the bench cannot tell, and checks nothing.
  // After a reset or MBIST the block is empty, and the check starts again
  // once ch_tready is high.
  // A run may hold the core from the start of any write of 1 to the run bit
  // until rst_n aborts it (design-for-test guide, Running MBIST and Resets).
  // A write that is still going when rst_n falls may start a run after it.
  bit   bist_possible = 1'b0;
  int   run_writes = 0;

  localparam int PAGE_HOLD_MIN = (64 / LANES - 1) * 384;
  localparam int SOUNDING_QUEUE = 4;

  typedef enum {HOLD_LOADING, HOLD_MALFORMED, HOLD_COMPLETE} hold_t;
  hold_t  hold_kind [$];
  longint hold_cycle [$];
  bit     ready_tracking = 1'b0;
  bit     ready_in_packet = 1'b0;
  bit     ready_loading = 1'b0;
  int     ready_beats = 0;
  int     ready_expected = -1;
  longint ready_checks = 0;

  function automatic void check_ready_rule();
    bit quiet;
    bit known;
    int held;
    quiet = !rst_n || bist_window || bist_active || bist_possible;

    // The value that the cycle before decided
    if (!quiet && ready_tracking && ready_expected >= 0) begin
      ready_checks++;
      if (ch_tready != 1'(ready_expected)) begin
        report_error($sformatf("ch_tready is %0d between packets, expected %0d (%0d soundings outstanding)",
                               ch_tready, ready_expected, hold_kind.size()));
      end
    end
    ready_expected = -1;

    if (quiet) begin
      ready_tracking = 1'b0;
      ready_in_packet = 1'b0;
      ready_loading = 1'b0;
      hold_kind.delete();
      hold_cycle.delete();
      return;
    end
    if (!ready_tracking) begin
      if (!ch_tready) begin
        return;
      end
      ready_tracking = 1'b1;
    end

    // A record that leaves ends its sounding's wait and frees its page
    if (res_tvalid && res_tready && res_tlast && hold_kind.size() > 0) begin
      hold_kind.pop_front();
      hold_cycle.pop_front();
    end

    // The beat of this cycle
    if (ch_tvalid && ch_tready) begin
      if (!ready_in_packet && !ch_tuser[0]) begin
        hold_kind.push_back(HOLD_LOADING);
        hold_cycle.push_back(0);
        ready_loading = 1'b1;
        ready_beats = 0;
      end
      if (ready_loading) begin
        ready_beats++;
        if (ch_tlast && ready_beats == SOUNDING_BEATS) begin
          hold_kind[$] = HOLD_COMPLETE;
          hold_cycle[$] = cycle;
          ready_loading = 1'b0;
        end else if (ch_tlast || ready_beats == SOUNDING_BEATS) begin
          hold_kind[$] = HOLD_MALFORMED;
          hold_cycle[$] = cycle + 2;
          ready_loading = 1'b0;
        end
      end
      ready_in_packet = !ch_tlast;
    end
    if (ready_in_packet) begin
      return;
    end

    // Pages held after this cycle
    known = 1'b1;
    held = 0;
    foreach (hold_kind[n]) begin
      case (hold_kind[n])
        HOLD_MALFORMED: held += int'(cycle < hold_cycle[n]);
        HOLD_COMPLETE: begin
          if (cycle < hold_cycle[n] + PAGE_HOLD_MIN) begin
            held++;
          end else begin
            known = 1'b0;
          end
        end
        default: held++;
      endcase
    end
    if (held > 2) begin
      report_error($sformatf("%0d soundings hold pages of a two-page buffer", held));
    end
    if (known && held >= 2) begin
      ready_expected = 0;
    end else if (known && hold_kind.size() < SOUNDING_QUEUE) begin
      ready_expected = 1;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_bus();
    check_channel();
    check_result();
    check_ready_rule();
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      errors = ERROR_LIMIT;
    end
  end

  // Look at the result valid between the edges too
  always @(negedge clk) begin
    if (!rst_n && res_tvalid) begin
      report_error("res_tvalid high while rst_n is low");
    end
  end

  // A reset drops both handshakes asynchronously
  always @(negedge rst_n) begin
    #0.01;
    if (ch_tready) begin
      report_error("ch_tready did not fall with rst_n");
    end
    if (res_tvalid) begin
      report_error("res_tvalid did not fall with rst_n");
    end
  end

  // Resets

  // Pull rst_n low for exactly the minimum 8 cycles, at a point inside a
  // cycle, and switch to the next segment while no transfer can complete
  task automatic core_reset(int next_segment, int cycles = 8);
    real offset;
    offset = random_fraction(0.15, 0.85) * period_ns;
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    $display("[%0d] rst_n low for %0d cycles", cycle, cycles);
    if (next_segment >= 0) begin
      select_segment(next_segment);
    end
    repeat (cycles) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_beat_pending = next_segment >= 0 && stimulus_beats > 0;
  endtask

  // The TAP's run bit as the bench last wrote it
  logic run_bit = 1'b0;

  // rst_n aborts a run unless a write of 1 is still going
  always @(negedge rst_n) begin
    if (run_writes == 0) begin
      bist_possible = 1'b0;
    end
  end
  int   tap_resets = 0;

  task automatic tap_reset_pulse();
    trst_n = 1'b0;
    tap_resets++;
    run_bit = 1'b0;
    #40.0;
    trst_n = 1'b1;
  endtask

  // Power up with both resets at their minimum lengths
  task automatic power_up(int first_segment);
    select_segment(first_segment);
    first_beat_pending = 1'b0;
    repeat (2) @(posedge clk);
    fork
      begin
        #(random_fraction(1.0, 20.0));
        tap_reset_pulse();
      end
      begin
        repeat (8) @(posedge clk);
        #(random_fraction(0.15, 0.85) * period_ns);
        rst_n = 1'b1;
        release_cycle = cycle;
        first_beat_pending = stimulus_beats > 0;
      end
    join
    $display("[%0d] resets released", cycle);
  endtask

  // Record waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_records(int count, int limit);
    longint start;
    start = cycle;
    while (record_index < count && cycle - start < limit) begin
      @(posedge clk);
    end
    if (record_index < count) begin
      report_error($sformatf("segment %0d: %0d of %0d records after %0d cycles", segment, record_index, count, limit));
    end
  endtask

  task automatic wait_segment(int limit);
    wait_records(expected_count, limit);
    wait_cycles(64);
    if (beat_index != stimulus_beats) begin
      report_error($sformatf("segment %0d: %0d of %0d beats taken", segment, beat_index, stimulus_beats));
    end
  endtask

  task automatic wait_result_beat(int record_number, int beat_number, int limit);
    longint start;
    start = cycle;
    while (!(record_index == record_number && beat_in_record == beat_number) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      report_error($sformatf("record %0d beat %0d not reached", record_number, beat_number));
    end
  endtask

  // TAP access

  event dr_update_enter;
  event dr_update;
  int   tap_steps = 0;
  bit   tap_checks = 1'b1;

  task automatic tap_step(input logic mode, input logic data, input bit shifting, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (tap_checks && shifting && tdo_en !== 1'b1) begin
      report_error("tdo_en low while shifting");
    end
    if (tap_checks && !shifting && tdo_en !== 1'b0) begin
      report_error("tdo_en high outside a shift state");
    end
    tap_steps++;
  endtask

  // Go to Run-Test/Idle from any state
  task automatic tap_idle();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    run_bit = 1'b0;
  endtask

  task automatic shift_ir(logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int n = 0; n < IR_LENGTH; n++) begin
      tap_step(n == IR_LENGTH - 1, code[n], 1'b1, captured[n]);
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  // Shift a data register from Run-Test/Idle and return to it. The update
  // takes place on the falling tck edge in Update-DR, marked by dr_update.
  task automatic shift_dr(logic [63:0] data, int length, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data[n], 1'b1, captured[n]);
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    -> dr_update_enter;
    @(negedge tck);
    -> dr_update;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Shift a register in two parts with a stay in Pause between them, and
  // leave through Pause and Exit2 to the update
  task automatic shift_paused(bit instruction, logic [63:0] data, int length, int pause_at,
                              output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int n = 0; n < length; n++) begin
      tap_step(n == pause_at - 1 || n == length - 1, data[n], 1'b1, captured[n]);
      if (n == pause_at - 1 && n != length - 1) begin
        tap_step(1'b0, 1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  // Pass from Capture-DR straight to Exit1-DR and Update-DR
  task automatic skip_dr();
    logic unused;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic check_pauses();
    logic [63:0] captured;
    logic [63:0] pattern;
    shift_paused(1'b1, {60'h0, IR_IDCODE}, IR_LENGTH, 2, captured);
    if (captured[IR_LENGTH-1:0] != 4'b0101) begin
      report_error($sformatf("paused instruction shift captured %b", captured[IR_LENGTH-1:0]));
    end
    skip_dr();
    shift_paused(1'b0, 64'h0, 32, 13, captured);
    if (captured[31:0] != IDCODE) begin
      report_error($sformatf("IDCODE %h in a paused shift", captured[31:0]));
    end
    shift_paused(1'b1, {60'h0, IR_BYPASS}, IR_LENGTH, 3, captured);
    pattern = {$urandom, $urandom};
    shift_paused(1'b0, pattern, 24, 9, captured);
    if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) begin
      report_error($sformatf("BYPASS gave %h for %h in a paused shift", captured[23:0], pattern[23:0]));
    end else begin
      $display("[%0d] paused shifts read IDCODE and BYPASS", cycle);
    end
  endtask

  task automatic load_instruction(logic [IR_LENGTH-1:0] code);
    logic [IR_LENGTH-1:0] captured;
    shift_ir(code, captured);
    if (captured != 4'b0101) begin
      report_error($sformatf("instruction register captured %b", captured));
    end
  endtask

  task automatic check_idcode(string when);
    logic [63:0] captured;
    shift_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE) begin
      report_error($sformatf("IDCODE %h %s", captured[31:0], when));
    end else begin
      $display("[%0d] IDCODE %h %s", cycle, captured[31:0], when);
    end
  endtask

  // Check the bypass register behind BYPASS and behind an unused code
  task automatic check_bypass();
    logic [63:0] pattern;
    logic [63:0] captured;
    foreach (BYPASS_CODES[n]) begin
      load_instruction(BYPASS_CODES[n]);
      pattern = {$urandom, $urandom};
      shift_dr(pattern, 40, captured);
      if (captured[0] != 1'b0 || captured[39:1] != pattern[38:0]) begin
        report_error($sformatf("BYPASS gave %h for %h", captured[39:0], pattern[39:0]));
      end else begin
        $display("[%0d] instruction %b bypasses by one bit", cycle, BYPASS_CODES[n]);
      end
    end
  endtask

  // Write the run bit and check that Capture-DR gave its present value

  // A trst_n pulse during the access leaves the run bit clear
  task automatic write_run_bit(logic value);
    logic [63:0] captured;
    int resets_before;
    resets_before = tap_resets;
    if (value) begin
      bist_possible = 1'b1;
      run_writes++;
    end
    load_instruction(IR_MBIST_CONTROL);
    shift_dr({63'h0, value}, CONTROL_LENGTH, captured);
    if (captured[0] !== run_bit && tap_resets == resets_before) begin
      report_error($sformatf("MBIST_CTRL captured %b, run bit should be %b", captured[0], run_bit));
    end
    run_bit = tap_resets == resets_before ? value : 1'b0;
    if (value) begin
      run_writes--;
    end
  endtask

  task automatic read_status(output logic done, output logic [MACROS-1:0] fails);
    logic [63:0] captured;
    load_instruction(IR_MBIST_STATUS);
    shift_dr(64'h0, STATUS_LENGTH, captured);
    done = captured[0];
    fails = captured[MACROS:1];
  endtask

  // MBIST control

  // Start a run and hold the handshake checks open until the core is held
  int bist_runs = 0;

  task automatic start_bist(int next_segment);
    fork
      begin
        int run;
        @(dr_update);
        bist_window = 1'b1;
        repeat (BIST_START_CYCLES) @(posedge clk);
        #(period_ns / 4.0);
        select_segment(next_segment);
        in_packet = 1'b0;
        bist_window = 1'b0;
        bist_active = 1'b1;
        bist_runs++;
        run = bist_runs;
        $display("[%0d] core held for MBIST", cycle);

        // The core may come back once the shortest run is over
        repeat (BIST_HOLD_CYCLES) @(posedge clk);
        if (run == bist_runs) begin
          bist_active = 1'b0;
        end
      end
    join_none
    write_run_bit(1'b1);
    wait (bist_active);
  endtask

  // Fail bits that a finished run must give, set by the faulty macro model
  logic [MACROS-1:0] expected_fails = '0;

  // The first capture with done set must already hold the final fail bits
  task automatic finish_bist(int limit);
    logic done;
    logic [MACROS-1:0] fails;
    longint start;
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      wait_cycles(2000);
      read_status(done, fails);
      if (!done && fails != '0) begin
        report_error($sformatf("MBIST fail bits %h read before done", fails));
      end
    end
    if (!done) begin
      report_error($sformatf("MBIST not done after %0d cycles", cycle - start));
    end else if (fails != expected_fails) begin
      report_error($sformatf("MBIST fail bits %h, expected %h", fails, expected_fails));
    end else if (fails != '0) begin
      $display("[%0d] MBIST done, fail bits %h as expected", cycle, fails);
    end else begin
      $display("[%0d] MBIST done, no macro failed", cycle);
    end
  endtask

  // Tests

  // While soundings are offered back to back, ch_tready must be high in at
  // least a sounding's worth of every sounding period
  task automatic check_ready_share();
    int high;
    wait_cycles(UE_CYCLES_GOAL);
    while (1) begin
      high = 0;
      for (int n = 0; n < UE_CYCLES_GOAL; n++) begin
        @(posedge clk);
        high += int'(ch_tready);
      end
      if (beat_index >= stimulus_beats) begin
        break;
      end
      if (high < SOUNDING_BEATS) begin
        report_error($sformatf("ch_tready high in %0d of %0d cycles", high, UE_CYCLES_GOAL));
      end else begin
        $display("[%0d] ch_tready high in %0d of the last %0d cycles", cycle, high, UE_CYCLES_GOAL);
      end
    end
  endtask

  task automatic run_workload();
    int count;
    longint span;
    int ue_cycles;
    watchdog_cycles = 28 * UE_CYCLES_GOAL;
    power_up(0);
    fork
      wait_segment(27 * UE_CYCLES_GOAL);
      check_ready_share();
    join

    // Measure from the second record on
    count = record_cycles.size();
    if (count < 4) begin
      report_error($sformatf("workload gave %0d records, too few to measure", count));
      return;
    end
    span = record_cycles[count - 1] - record_cycles[1];
    ue_cycles = int'((span + count - 3) / (count - 2));
    $display("FIGURE ue_cycles %0d", ue_cycles);
    if (ue_cycles > UE_CYCLES_GOAL) begin
      report_error($sformatf("ue_cycles %0d above %0d", ue_cycles, UE_CYCLES_GOAL));
    end
    if (ue_cycles < MORE_LANES_CYCLES) begin
      report_error($sformatf("ue_cycles %0d is below %0d: the design has more lanes than the bench's %0d", ue_cycles,
                             MORE_LANES_CYCLES, LANES));
    end
  endtask

  task automatic run_ordering();
    watchdog_cycles = 17 * UE_CYCLES_GOAL;
    power_up(0);
    wait_segment(6 * UE_CYCLES_GOAL);

    // Repeat with gaps and result stalls, which must give the same records.
    // The pauses and stalls are fractions of a sounding period, so that the
    // lanes run dry and the result buffer fills at any lane count.
    core_reset(0);
    packet_pause = '{0, UE_CYCLES_GOAL * 9 / 8, 0, UE_CYCLES_GOAL / 4, 0, UE_CYCLES_GOAL * 7 / 8, 0, 0};
    gap_percent = 20;
    fork
      begin
        wait_segment(10 * UE_CYCLES_GOAL);
      end
      begin
        while (record_index < expected_count) begin
          ready_mode = READY_OFF;
          wait_cycles($urandom_range(UE_CYCLES_GOAL / 2, UE_CYCLES_GOAL / 32));
          ready_mode = READY_RANDOM;
          wait_cycles($urandom_range(UE_CYCLES_GOAL / 2, UE_CYCLES_GOAL / 12));
        end
        ready_mode = READY_ON;
      end
    join
  endtask

  task automatic run_malformed();
    watchdog_cycles = 10 * UE_CYCLES_GOAL;
    gap_percent = 10;
    power_up(0);
    wait_segment(9 * UE_CYCLES_GOAL);
  endtask

  task automatic run_edges();
    watchdog_cycles = 22 * UE_CYCLES_GOAL;
    power_up(0);
    wait_segment(21 * UE_CYCLES_GOAL);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = 11 * UE_CYCLES_GOAL;
    gap_percent = 30;
    ready_mode = READY_OFF;
    power_up(0);
    wait_cycles(UE_CYCLES_GOAL * 5 / 2);

    // Alternate random ready with stalls of up to two thirds of a period
    fork
      begin
        wait_segment(8 * UE_CYCLES_GOAL);
      end
      begin
        while (record_index < expected_count) begin
          ready_mode = READY_RANDOM;
          ready_percent = 30;
          wait_cycles($urandom_range(1500, 300));
          ready_mode = READY_OFF;
          wait_cycles($urandom_range(UE_CYCLES_GOAL * 2 / 3, UE_CYCLES_GOAL / 6));
        end
        ready_mode = READY_ON;
      end
    join
  endtask

  task automatic run_reset();
    watchdog_cycles = 10 * UE_CYCLES_GOAL;
    gap_percent = 50;
    power_up(0);

    // Stall the second beat of the first record and reset within a packet
    wait_result_beat(0, 1, 2 * UE_CYCLES_GOAL);
    ready_mode = READY_OFF;
    wait_cycles(2);
    while (!in_packet) begin
      @(posedge clk);
    end
    gap_percent = 0;
    core_reset(1);
    ready_mode = READY_ON;
    wait_segment(2 * UE_CYCLES_GOAL);

    // Resets at random points of the next loads
    gap_percent = 30;
    for (int n = 0; n < 5; n++) begin
      wait_cycles($urandom_range(2500, 20));
      core_reset(1);
    end
    wait_segment(2 * UE_CYCLES_GOAL);
  endtask

  task automatic run_tap();
    logic [IR_LENGTH-1:0] captured;
    logic [63:0] data;
    logic done;
    logic [MACROS-1:0] fails;
    watchdog_cycles = 80000;
    power_up(0);

    // IDCODE after trst_n, then BYPASS
    tap_idle();
    check_idcode("after power-up");
    check_bypass();
    check_pauses();

    // trst_n in the middle of a data shift and of an instruction shift
    tap_checks = 1'b0;
    load_instruction(IR_IDCODE);
    fork
      shift_dr(64'h0, 32, data);
      begin
        #(10 * 20.0 + random_fraction(1.0, 19.0));
        tap_reset_pulse();
      end
    join
    tap_idle();
    tap_checks = 1'b1;
    check_idcode("after trst_n during a data shift");
    tap_checks = 1'b0;
    load_instruction(IR_BYPASS);
    fork
      shift_ir(IR_BYPASS, captured);
      begin
        #(3 * 20.0 + random_fraction(1.0, 19.0));
        tap_reset_pulse();
      end
    join
    tap_idle();
    tap_checks = 1'b1;
    check_idcode("after trst_n during an instruction shift");

    // The core ran on through the TAP resets
    wait_segment(3 * UE_CYCLES_GOAL);

    // rst_n leaves the TAP and its instruction alone
    load_instruction(IR_BYPASS);
    core_reset(1);
    shift_dr(64'h0000_00F0_0000_0000, 40, data);
    if (data[0] != 1'b0 || data[39:1] != 39'h70_0000_0000) begin
      report_error($sformatf("BYPASS lost across rst_n: %h", data[39:0]));
    end
    wait_segment(4000);

    // Both resets together at random offsets
    fork
      core_reset(1);
      begin
        #(random_fraction(0.0, 8.0));
        tap_reset_pulse();
      end
    join
    tap_idle();
    check_idcode("after both resets");
    wait_segment(4000);

    // Resets in each cycle of the run bit transfer must never leave a run going
    for (int offset = -4; offset <= 6; offset++) begin
      write_run_bit(1'b0);
      wait_cycles(8);
      fork
        write_run_bit(1'b1);
        begin
          @(dr_update_enter);
          #(10.0 + (offset - 1) * period_ns);
          if (offset == -1 || offset == 2) begin
            fork
              tap_reset_pulse();
            join_none
          end
          core_reset(1);
          $display("[%0d] reset at %0d cycles from the run bit update", cycle, offset);
        end
      join
      wait_segment(3000);
    end
    read_status(done, fails);
    if (done || fails != '0) begin
      report_error($sformatf("status after aborted runs: done %0d fails %h", done, fails));
    end
    write_run_bit(1'b0);
  endtask

  task automatic run_mbist();
    logic done;
    logic [MACROS-1:0] fails;
    longint restart_cycle;
    watchdog_cycles = 20 * UE_CYCLES_GOAL;
    power_up(0);
    tap_idle();
    check_idcode("before MBIST");
    wait_segment(4000);

    // A full run, then soundings that write the basis store and read it back.
    // With +fakeram_fault the run must flag exactly that macro. The soundings
    // use UEs 8, 9 and 25, so they never read the faulty word at its default
    // address (UE 15 anchor 15 in the basis store).
    start_bist(2);
    finish_bist(30000);
    wait_segment(UE_CYCLES_GOAL * 13 / 2);

    // rst_n alone with the run bit left at 1 starts nothing
    core_reset(0);
    wait_segment(4000);
    read_status(done, fails);
    if (done || fails != '0) begin
      report_error($sformatf("status after rst_n: done %0d fails %h", done, fails));
    end
    wait_cycles(2000);
    core_reset(1);
    wait_segment(4000);

    // rst_n aborts a run
    write_run_bit(1'b0);
    start_bist(1);
    wait_cycles(3000);
    bist_active = 1'b0;
    bist_runs++;
    core_reset(1);
    wait_segment(4000);
    read_status(done, fails);
    if (done || fails != '0) begin
      report_error($sformatf("status after an aborted run: done %0d fails %h", done, fails));
    end

    // A new 0-to-1 change during a run starts it again
    write_run_bit(1'b0);
    start_bist(0);
    wait_cycles(5000);
    write_run_bit(1'b0);
    restart_cycle = cycle;
    start_bist(0);
    finish_bist(30000);
    if (cycle - restart_cycle < BIST_HOLD_CYCLES) begin
      report_error($sformatf("restarted MBIST done after %0d cycles", cycle - restart_cycle));
    end
    wait_segment(4000);
  endtask

  task automatic run_mbist_traffic();
    watchdog_cycles = 10 * UE_CYCLES_GOAL;
    gap_percent = 20;
    power_up(0);
    tap_idle();

    // Start MBIST with a record waiting and a sounding in flight
    wait_result_beat(1, 1, UE_CYCLES_GOAL * 7 / 2);
    ready_mode = READY_OFF;
    start_bist(1);
    ready_mode = READY_ON;

    // trst_n alone does not stop the run
    wait_cycles(4000);
    tap_reset_pulse();
    tap_idle();
    finish_bist(30000);
    wait_segment(2 * UE_CYCLES_GOAL);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // Expect the fail bit of the macro that the model makes faulty
    if ($value$plusargs("fakeram_fault=%d", faulty_macro)) begin
      if (faulty_macro < 0 || faulty_macro >= MACROS) begin
        report_error($sformatf("no macro %0d to make faulty", faulty_macro));
      end else begin
        expected_fails[faulty_macro] = 1'b1;
        $display("macro %0d is faulty, MBIST must give fail bits %h", faulty_macro, expected_fails);
      end
    end

    fork
      begin
        case (test_name)
          "workload": run_workload();
          "ordering": run_ordering();
          "malformed": run_malformed();
          "backpressure": run_backpressure();
          "edges": run_edges();
          "reset": run_reset();
          "tap": run_tap();
          "mbist": run_mbist();
          "mbist_traffic": run_mbist_traffic();
          default: report_error($sformatf("unknown test %s", test_name));
        endcase
        test_done = 1'b1;
      end
    join_none
    wait (test_done || errors >= ERROR_LIMIT);
    wait_cycles(4);

    $display("[%0d] %0d beats accepted, %0d TAP steps", cycle, beats_accepted, tap_steps);
    $display("[%0d] ch_tready checked between packets in %0d cycles", cycle, ready_checks);
    if (beats_accepted > 0 && ready_checks == 0) begin
      report_error("the ch_tready rule between packets was never checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
