// MBIST through the TAP on a netlist

`timescale 1ns/100fs

module mbist_gate_tb;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 40.0;

  // TAP instructions and registers
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1D5C_0001;
  localparam int IDCODE_LENGTH = 32;
  localparam int CONTROL_LENGTH = 1;
  localparam int STATUS_LENGTH = 25;
  localparam int MACROS = 24;

  // Run length limits in clk cycles
  localparam int MARCH_CYCLES = 15360;
  localparam int RUN_CYCLES_LIMIT = 30000;
  localparam int ERROR_LIMIT = 20;

  // Clocks
  // The TAP clock starts at an odd phase so that its edges drift against clk.
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    forever #0.4069 clk = ~clk;
  end

  initial begin
    #7.3;
    forever #10.0 tck = ~tck;
  end

  // Stimulus, defined from time zero but for the resets, which the test drives
  logic         rst_n;
  logic         trst_n;
  logic [255:0] ch_tdata = '0;
  logic [7:0]   ch_tuser = '0;
  logic         ch_tlast = 1'b0;
  logic         ch_tvalid = 1'b0;
  logic         res_tready = 1'b1;
  logic [511:0] ant_in_data = '0;
  logic         ant_in_valid = 1'b0;
  logic [6:0]   ant_in_side = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;

  logic         ch_tready;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         res_tvalid;
  logic [511:0] ant_out_data;
  logic         ant_out_valid;
  logic [6:0]   ant_out_side;
  logic         tdo;
  logic         tdo_en;
  logic [31:0]  scan_out;

  psu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ch_tdata     (ch_tdata),
    .ch_tuser     (ch_tuser),
    .ch_tlast     (ch_tlast),
    .ch_tvalid    (ch_tvalid),
    .ch_tready    (ch_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .ant_in_data  (ant_in_data),
    .ant_in_valid (ant_in_valid),
    .ant_in_side  (ant_in_side),
    .ant_out_data (ant_out_data),
    .ant_out_valid(ant_out_valid),
    .ant_out_side (ant_out_side),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Fault on the last word tested, set by the probe bound into each macro model
  bind fakeram_256x128 mbist_gate_probe probe (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in)
  );

  // Bench state, partly written by the probes
  int   errors = 0;
  longint cycle = 0;
  bit   start_pending = 1'b0;
  bit   bist_started = 1'b0;
  longint start_cycle = 0;
  int   probe_macro = -1;
  int   probe_last_word_reads = 0;
  int   probe_reads_after_fault = 0;
  longint probe_fault_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $error("MBIST-GATE: %s at cycle %0d (%.3f ns)", message, cycle, $realtime);
    end
  endtask

  // Follow ch_tready, which is low while the core is held for MBIST
  longint ready_fall_cycle = -1;
  longint ready_rise_cycle = -1;

  always @(posedge clk) begin
    if (bist_started && ready_fall_cycle < 0 && ch_tready === 1'b0) begin
      ready_fall_cycle = cycle;
    end
    if (ready_fall_cycle >= 0 && ready_rise_cycle < 0 && ch_tready === 1'b1) begin
      ready_rise_cycle = cycle;
    end
  end

  // TAP access
  // Inputs change on the falling tck edge and tdo is sampled on the rising edge.
  int tap_steps = 0;
  longint capture_cycle = 0;

  task automatic tap_step(input logic mode, input logic data, input bit shifting, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (shifting && $isunknown(tdo)) begin
      report_error($sformatf("tdo is %b when sampled", tdo));
    end
    if (shifting && tdo_en !== 1'b1) begin
      report_error($sformatf("tdo_en is %b in a shift state", tdo_en));
    end
    if (!shifting && tdo_en !== 1'b0) begin
      report_error($sformatf("tdo_en is %b outside the shift states", tdo_en));
    end
    tap_steps++;
  endtask

  task automatic shift_ir(logic [IR_LENGTH-1:0] code);
    logic unused;
    logic [IR_LENGTH-1:0] captured;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    for (int n = 0; n < IR_LENGTH; n++) begin
      tap_step(n == IR_LENGTH - 1, code[n], 1'b1, captured[n]);
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) begin
      report_error($sformatf("instruction register captured %b", captured));
    end
  endtask

  // Shift a data register from Run-Test/Idle back to Run-Test/Idle
  // Update-DR acts on the falling tck edge, which the task waits for before it returns.
  task automatic shift_dr(logic [63:0] data, int length, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, 1'b0, unused);
    capture_cycle = cycle;
    for (int n = 0; n < length; n++) begin
      tap_step(n == length - 1, data[n], 1'b1, captured[n]);
    end
    tap_step(1'b1, 1'b0, 1'b0, unused);
    @(negedge tck);
    tms = 1'b0;
    if (start_pending) begin
      start_pending = 1'b0;
      start_cycle = cycle;
      bist_started = 1'b1;
    end
    @(posedge tck);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] captured;
    shift_dr(64'h0, IDCODE_LENGTH, captured);
    if (captured[31:0] !== IDCODE) begin
      report_error($sformatf("IDCODE %h %s, expected %h", captured[31:0], when, IDCODE));
    end else begin
      $display("MBIST-GATE: IDCODE %h %s", captured[31:0], when);
    end
  endtask

  // Write the run bit and check the value captured before it
  task automatic write_run_bit(logic value, logic present);
    logic [63:0] captured;
    shift_ir(IR_MBIST_CONTROL);
    shift_dr({63'h0, value}, CONTROL_LENGTH, captured);
    if (captured[0] !== present) begin
      report_error($sformatf("MBIST_CTRL captured %b, expected %b", captured[0], present));
    end
  endtask

  // Read MBIST_STATUS with the instruction already loaded
  task automatic read_status(output logic done, output logic [MACROS-1:0] fails);
    logic [63:0] captured;
    shift_dr(64'h0, STATUS_LENGTH, captured);
    done = captured[0];
    fails = captured[MACROS:1];
  endtask

  // Test sequence
  initial begin
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] fails;
    logic [MACROS-1:0] first_fails;
    logic done;
    int reads;
    longint done_cycle;
    longint last_busy_cycle;
    int poll_phase;

    expected = '0;
    if (!$value$plusargs("expect=%h", expected)) begin
      expected = '0;
    end
    $display("MBIST-GATE: expecting fail bits %06h", expected);

    // Apply both resets for their minimum lengths
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        $display("MBIST-GATE: trst_n released at %.3f ns", $realtime);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("MBIST-GATE: rst_n released after %0d cycles at %.3f ns", CORE_RESET_CYCLES, $realtime);
      end
    join

    // Leave Test-Logic-Reset and read the code that reset selected
    begin
      logic unused;
      tap_step(1'b0, 1'b0, 1'b0, unused);
    end
    check_idcode("after trst_n");
    shift_ir(IR_IDCODE);
    check_idcode("after loading IDCODE");

    // Start the run with a 0-to-1 change of the run bit
    write_run_bit(1'b0, 1'b0);
    shift_ir(IR_MBIST_CONTROL);
    begin
      logic [63:0] captured;
      start_pending = 1'b1;
      shift_dr(64'h1, CONTROL_LENGTH, captured);
      if (captured[0] !== 1'b0) begin
        report_error($sformatf("MBIST_CTRL captured %b before the start", captured[0]));
      end
    end
    $display("MBIST-GATE: run bit set at cycle %0d (%.3f ns)", start_cycle, $realtime);

    // Poll the status back to back until done
    // +poll_phase delays the polling by whole tck cycles. A sweep over one polling period
    // puts a capture on every tck edge around the rise of done.
    shift_ir(IR_MBIST_STATUS);
    if ($value$plusargs("poll_phase=%d", poll_phase)) begin
      logic unused;
      repeat (poll_phase) tap_step(1'b0, 1'b0, 1'b0, unused);
    end
    done = 1'b0;
    reads = 0;
    last_busy_cycle = start_cycle;
    while (done !== 1'b1 && cycle - start_cycle < RUN_CYCLES_LIMIT) begin
      read_status(done, fails);
      reads++;
      if (done === 1'b0) begin
        last_busy_cycle = capture_cycle;
        if (fails !== '0) begin
          report_error($sformatf("fail bits %h read while done is 0", fails));
        end
      end else if (done !== 1'b1) begin
        report_error($sformatf("done read as %b", done));
        break;
      end
      if (reads % 5 == 0) begin
        $display("MBIST-GATE: %0d status reads, %0d cycles since the start", reads, cycle - start_cycle);
      end
    end
    done_cycle = capture_cycle;
    if (done !== 1'b1) begin
      report_error($sformatf("done not read within %0d cycles", RUN_CYCLES_LIMIT));
    end else begin
      $display("MBIST-GATE: done captured %0d cycles after the start in status read %0d, fail bits %06h",
               done_cycle - start_cycle, reads, fails);
    end
    first_fails = fails;

    // Read the status once more, which must not change
    read_status(done, fails);
    if (done !== 1'b1 || fails !== first_fails) begin
      report_error($sformatf("second read gave done %b fail bits %h after %h", done, fails, first_fails));
    end

    // Judge the fail bits
    if (first_fails !== expected) begin
      report_error($sformatf("fail bits %06h, expected %06h", first_fails, expected));
    end

    // Judge the run length from ch_tready
    if (ready_fall_cycle < 0 || ready_rise_cycle < 0) begin
      report_error("ch_tready did not fall and rise again around the run");
    end else if (ready_rise_cycle - ready_fall_cycle < MARCH_CYCLES) begin
      report_error($sformatf("core held for %0d cycles only", ready_rise_cycle - ready_fall_cycle));
    end

    // Judge the last-word fault
    if (probe_macro >= 0) begin
      if (probe_fault_cycle < 0) begin
        report_error($sformatf("fault on macro %0d never armed", probe_macro));
      end else if (probe_reads_after_fault != 1) begin
        report_error($sformatf("macro %0d read %0d times from the faulted read on", probe_macro,
                               probe_reads_after_fault));
      end else begin
        $display("MBIST-GATE: macro %0d faulted on its last read, read %0d of the last word at cycle %0d",
                 probe_macro, probe_last_word_reads, probe_fault_cycle - start_cycle);
      end
    end

    // Clear the run bit and read the code once more
    write_run_bit(1'b0, 1'b1);
    shift_ir(IR_IDCODE);
    check_idcode("after the run");

    // Report the run in clk cycles from the run bit update
    $display("MBIST-GATE RESULT done=%b fails=%06h expected=%06h run_cycles=%0d held_cycles=%0d busy_capture=%0d done_capture=%0d tap_steps=%0d",
             done, first_fails, expected, ready_rise_cycle - start_cycle, ready_rise_cycle - ready_fall_cycle,
             last_busy_cycle - start_cycle, done_cycle - start_cycle, tap_steps);
    if (errors == 0) begin
      $display("MBIST-GATE PASS");
    end else begin
      $display("MBIST-GATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that never ends
  initial begin
    #60000.0;
    report_error("watchdog expired");
    $display("MBIST-GATE FAIL: watchdog");
    $finish;
  end

endmodule
