// Reset check of the netlist from an unknown start

`timescale 1ns/1ps

module psu_reset_x_tb;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS = 40.0;

  localparam int CHECK_CYCLES = 200;
  localparam int BUS_DELAY_CYCLES = 2;
  localparam int ERROR_LIMIT = 10;

  // Clocks
  real clk_half_ns = 0.4069;
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    forever #10.0 tck = ~tck;
  end

  // Stimulus, defined from time zero but for the resets, which the test sets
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

  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report one unknown output
  task automatic report_x(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $error("RESET-X: %s is %b at cycle %0d (%.3f ns)", name, value, cycle, $realtime);
      end
    end
  endtask

  // Sample the control outputs at each falling clk edge
  always @(negedge clk) begin
    if (checking) begin
      report_x("ch_tready", ch_tready);
      report_x("res_tvalid", res_tvalid);
      report_x("res_tlast", res_tlast);
      report_x("tdo_en", tdo_en);
    end
    if (cycle >= BUS_DELAY_CYCLES) begin
      report_x("ant_out_valid", ant_out_valid);
    end
  end

  // Drive the bus from the first cycle with a defined valid and random data
  always @(negedge clk) begin
    ant_in_valid = 1'($urandom_range(1));
    ant_in_data = {16{$urandom()}};
    ant_in_side = 7'($urandom());
  end

  initial begin
    string reset_kind;
    real tap_release_ns;

    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "pulse";
    end
    $display("RESET-X: reset %s, %0d clk cycles and %.0f ns of trst_n", reset_kind, CORE_RESET_CYCLES,
             TAP_RESET_NS);

    // Assert both resets, or spoil them on request so that the check can be seen to fail
    if (reset_kind == "pulse") begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end else if (reset_kind == "x") begin
      rst_n = 1'bx;
      trst_n = 1'b0;
    end else if (reset_kind == "none") begin
      rst_n = 1'b1;
      trst_n = 1'b1;
    end else begin
      $fatal(1, "RESET-X: unknown +reset=%s", reset_kind);
    end

    // Release trst_n after its minimum length, with tms high
    fork
      begin
        #(TAP_RESET_NS);
        if (reset_kind == "pulse") begin
          trst_n = 1'b1;
        end
        tap_release_ns = $realtime;
        $display("RESET-X: trst_n released at %.3f ns", tap_release_ns);
      end
    join_none

    // Release rst_n at a falling edge once it has been low for its minimum length
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (reset_kind == "pulse") begin
      rst_n = 1'b1;
    end
    $display("RESET-X: rst_n low for %.3f ns, checking from cycle %0d", $realtime, cycle);

    // Check at every falling edge from the next one on
    #0.1;
    checking = 1'b1;
    for (int index = 1; index <= CHECK_CYCLES; index++) begin
      @(negedge clk);
      if (index % 50 == 0) begin
        $display("RESET-X: %0d of %0d cycles checked, %0d unknown values", index, CHECK_CYCLES, errors);
      end
    end
    #0.1;
    checking = 1'b0;
    $display("RESET-X: at the end ch_tready %b, res_tvalid %b, res_tlast %b, tdo_en %b, ant_out_valid %b", ch_tready,
             res_tvalid, res_tlast, tdo_en, ant_out_valid);

    if (tap_release_ns <= 0.0) begin
      errors++;
      $error("RESET-X: trst_n was never released");
    end

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown values", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000.0;
    $error("RESET-X: watchdog expired");
    $display("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
