// MBIST start after a core reset

module tb_psu_run_start;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime PERIOD = 0.8138;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_run = 1'b1;
  logic core_rst;
  logic rst_async_n;
  logic mbist_run_sync;
  logic mbist_done;
  logic bist_active;

  // Wire the three units as the top level does
  // The run synchronizer gets its own copy of rst_n, so that its release can lag the reset
  // synchronizer's by whole clk edges as the two clear nets allow in the layout.
  psu_rst_sync u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_async_n (rst_async_n)
  );

  psu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (run_rst_n),
    .d     (mbist_run),
    .q     (mbist_run_sync)
  );

  psu_mbist u_mbist (
    .clk         (clk),
    .rst         (core_rst),
    .run_sync    (mbist_run_sync),
    .test_mode   (test_mode),
    .bist_active (bist_active),
    .bist_group  (),
    .bist_ce     (),
    .bist_we     (),
    .bist_addr   (),
    .bist_data   (),
    .bist_check  (),
    .bist_clear  (),
    .bist_fail   (24'd0),
    .done        (mbist_done)
  );

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // Count clk edges and note when each control changes
  int   edge_count = 0;
  int   reset_end_edge = 0;
  int   sync_rise_edge = 0;
  int   start_edge = 0;
  int   starts = 0;
  logic core_rst_last = 1'b1;
  logic run_sync_last = 1'b0;
  logic active_last = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (core_rst_last && !core_rst) begin
      reset_end_edge = edge_count;
    end
    if (!run_sync_last && mbist_run_sync) begin
      sync_rise_edge = edge_count;
    end
    if (!active_last && bist_active) begin
      start_edge = edge_count;
      starts++;
    end
    core_rst_last = core_rst;
    run_sync_last = mbist_run_sync;
    active_last = bist_active;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Let a run that should not have started finish, so the next check begins idle
  task automatic wait_idle();
    int waited = 0;
    while (bist_active && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (bist_active) begin
      fail("run did not finish");
    end else if (waited > 0) begin
      $display("- waited %0d cycles for a run to finish", waited);
    end
  endtask

  // Reset with the run bit at 1 and check that no run starts
  // Both copies of rst_n fall together. rst_n rises 100 ps before an edge and the run
  // synchronizer's copy follows whole periods later.
  task automatic reset_with_skew(input int skew);
    int first_edge;
    int starts_before;

    $display("tb_psu_run_start: run bit at 1 across rst_n, skew %0d on the run clear", skew);
    @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    run_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    if (!core_rst || bist_active || mbist_done || mbist_run_sync) begin
      fail("core, run synchronizer or MBIST not in reset while rst_n is low");
    end

    #(PERIOD - 0.1);
    rst_n = 1'b1;
    first_edge = edge_count + 1;
    starts_before = starts;
    repeat (skew) #PERIOD;
    run_rst_n = 1'b1;

    // Check the order in which the two synchronizers leave reset
    wait_cycles(100);
    $display("- rst_n seen at edge %0d, core reset ends at edge %0d, run_sync rises at edge %0d",
             first_edge, reset_end_edge, sync_rise_edge);
    if (reset_end_edge != first_edge + 1 || sync_rise_edge != first_edge + 1 + skew) begin
      fail($sformatf("core reset ended at edge %0d and run_sync rose at edge %0d, expected %0d and %0d",
                     reset_end_edge, sync_rise_edge, first_edge + 1, first_edge + 1 + skew));
    end

    if (starts != starts_before) begin
      fail($sformatf("run started at edge %0d after rst_n was seen at edge %0d, skew %0d on the run clear",
                     start_edge, first_edge, skew));
    end
  endtask

  // Raise the run bit in scan mode and check that no run starts
  task automatic run_in_test_mode();
    int starts_before;

    $display("tb_psu_run_start: run bit 0 to 1 with test_mode high");
    wait_idle();
    test_mode = 1'b1;
    mbist_run = 1'b0;
    wait_cycles(4);
    starts_before = starts;
    mbist_run = 1'b1;
    wait_cycles(20);
    if (starts != starts_before || bist_active) begin
      fail("run started with test_mode high");
    end

    // Leave scan mode with the run bit still at 1
    test_mode = 1'b0;
    wait_cycles(20);
    if (starts != starts_before || bist_active) begin
      fail("run started when test_mode fell");
    end

    mbist_run = 1'b0;
    wait_cycles(4);
  endtask

  // Raise the run bit and check that a run starts
  task automatic run_after_reset();
    int raise_edge;
    int starts_before;

    $display("tb_psu_run_start: run bit 0 to 1 with test_mode low");
    wait_idle();
    starts_before = starts;
    mbist_run = 1'b1;
    raise_edge = edge_count;
    wait_cycles(6);
    if (starts != starts_before + 1 || !bist_active) begin
      fail("run did not start within 6 cycles of a rising run bit");
    end else begin
      $display("- bist_active rose %0d cycles after the run bit", start_edge - raise_edge);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("tb_psu_run_start: start");

    for (int skew = 0; skew <= 2; skew++) begin
      reset_with_skew(skew);
      run_in_test_mode();
      run_after_reset();
    end

    if (errors != 0) begin
      $fatal(1, "tb_psu_run_start: FAIL with %0d errors", errors);
    end
    $display("tb_psu_run_start: PASS");
    $finish;
  end

  // Bound the run time
  initial begin
    #200000;
    $fatal(1, "tb_psu_run_start: FAIL time-out");
  end

endmodule
