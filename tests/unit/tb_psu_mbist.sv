// MBIST controller testbench with 24 wrappers

module tb_psu_mbist;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        run_sync = 1'b0;
  logic        bist_active;
  logic [2:0]  bist_group;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [23:0] bist_fail;
  logic        done;

  psu_mbist dut (.*);

  // Wrappers, with the functional ports idle
  logic [23:0] contents_ok;

  for (genvar m = 0; m < 24; m++) begin : g_macro
    logic [127:0] unused_rdata;

    psu_sram wrapper (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .ce        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wdata     (128'd0),
      .rdata     (unused_rdata),
      .bist_sel  (bist_group[m / 8]),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_check(bist_check),
      .bist_clear(bist_clear),
      .bist_fail (bist_fail[m])
    );

    // Check that the macro ends with the checkerboard background
    always_comb begin
      contents_ok[m] = 1'b1;
      for (int a = 0; a < 256; a++) begin
        if (wrapper.macro.memory[a] !== (a[0] ? {32{4'hA}} : {32{4'h5}})) begin
          contents_ok[m] = 1'b0;
        end
      end
    end
  end

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // Monitor the controller outputs every cycle
  int cycle_count = 0;
  int requests [3];
  int reads [3];
  logic done_seen;
  logic [23:0] fail_at_done;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (bist_ce) begin
      if (!$onehot(bist_group)) begin
        fail($sformatf("group select %b during a request", bist_group));
      end
      for (int g = 0; g < 3; g++) begin
        if (bist_group[g]) begin
          requests[g] <= requests[g] + 1;
          if (!bist_we) begin
            reads[g] <= reads[g] + 1;
          end
        end
      end
    end
    if (done && bist_active) begin
      fail("done and bist_active both high");
    end
    if (done_seen && done && bist_fail !== fail_at_done) begin
      fail("fail flags changed after done");
    end
    done_seen <= done;
  end

  // Switch a fault on for the final read of the run
  // The final read is the third read of address 255 with the plain checkerboard in group 2.
  logic arm_last_word = 1'b0;
  int last_word_reads = 0;

  always @(posedge clk) begin
    if (arm_last_word && bist_ce && !bist_we && bist_group[2] && bist_addr == 8'd255 && bist_data == 2'b10) begin
      last_word_reads++;
      if (last_word_reads == 3) begin
        g_macro[23].wrapper.macro.fault_addr = 8'd255;
        g_macro[23].wrapper.macro.fault_mask = 128'd1;
        g_macro[23].wrapper.macro.fault_on = 1'b1;
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Start a run and wait for done
  task automatic run_to_done(output int length);
    int start;
    for (int g = 0; g < 3; g++) begin
      requests[g] = 0;
      reads[g] = 0;
    end
    run_sync = 1'b0;
    wait_cycles(3);
    run_sync = 1'b1;
    start = cycle_count;
    wait_cycles(2);
    if (!bist_active || done) begin
      fail("run did not start");
    end
    while (bist_active && cycle_count - start < 20000) begin
      @(negedge clk);
    end
    if (done) begin
      fail("done rose before bist_active fell");
    end
    fail_at_done = bist_fail;

    // Expect done one cycle after bist_active falls, with the flags already final
    wait_cycles(1);
    length = cycle_count - start;
    if (!done) begin
      fail("run did not finish");
    end
  endtask

  int length;
  int restart_length;

  initial begin
    $display("tb_psu_mbist: start");
    run_sync = 1'b1;
    wait_cycles(10);
    rst = 1'b0;

    // Hold the run bit at 1 through reset
    $display("tb_psu_mbist: run bit left at 1 across reset");
    wait_cycles(50);
    if (bist_active || done) begin
      fail("a run started from a run bit held through reset");
    end

    // Run on good macros
    $display("tb_psu_mbist: passing run");
    run_to_done(length);
    $display("tb_psu_mbist: run took %0d cycles", length);
    for (int g = 0; g < 3; g++) begin
      if (requests[g] != 5120 || reads[g] != 2560) begin
        fail($sformatf("group %0d had %0d requests and %0d reads, expected 5120 and 2560", g, requests[g], reads[g]));
      end
    end
    if (bist_fail !== 24'd0) begin
      fail($sformatf("fail flags %h on good macros", bist_fail));
    end
    if (contents_ok !== '1) begin
      fail($sformatf("macros without the final background: %h", ~contents_ok));
    end
    wait_cycles(20);
    if (!done || bist_active) begin
      fail("done did not hold");
    end

    // Find a stuck bit in one macro of page 0
    $display("tb_psu_mbist: stuck bit in macro 5");
    g_macro[5].wrapper.macro.fault_addr = 8'h40;
    g_macro[5].wrapper.macro.fault_mask = 128'd1 << 3;
    g_macro[5].wrapper.macro.fault_on = 1'b1;
    run_to_done(length);
    if (bist_fail !== 24'h00_0020) begin
      fail($sformatf("fail flags %h, expected 000020", bist_fail));
    end
    g_macro[5].wrapper.macro.fault_on = 1'b0;

    // Find a fault that shows only on the final read
    $display("tb_psu_mbist: fault on the last word tested in macro 23");
    arm_last_word = 1'b1;
    last_word_reads = 0;
    run_to_done(length);
    if (last_word_reads != 3) begin
      fail($sformatf("saw %0d reads of the last word", last_word_reads));
    end
    if (bist_fail !== 24'h80_0000 || fail_at_done !== 24'h80_0000) begin
      fail($sformatf("fail flags %h, at done %h, expected 800000", bist_fail, fail_at_done));
    end
    arm_last_word = 1'b0;
    g_macro[23].wrapper.macro.fault_on = 1'b0;

    // Abort a run with reset and keep the run bit at 1
    $display("tb_psu_mbist: reset aborts a run");
    run_sync = 1'b0;
    wait_cycles(3);
    run_sync = 1'b1;
    wait_cycles(6000);
    if (!bist_active || bist_group !== 3'b010) begin
      fail($sformatf("run not in group 1 after 6000 cycles: active %b group %b", bist_active, bist_group));
    end
    rst = 1'b1;
    wait_cycles(8);
    rst = 1'b0;
    if (bist_active || done || bist_group !== 3'b000 || bist_fail !== 24'd0) begin
      fail("reset left the run or its flags");
    end
    wait_cycles(100);
    if (bist_active || done) begin
      fail("a run restarted after reset");
    end

    // Start again after the reset
    $display("tb_psu_mbist: run after reset");
    run_to_done(length);
    if (bist_fail !== 24'd0) begin
      fail($sformatf("fail flags %h after the aborted run", bist_fail));
    end

    // Restart a run with a new rising edge of the run bit
    $display("tb_psu_mbist: restart during a run");
    run_sync = 1'b0;
    wait_cycles(3);
    run_sync = 1'b1;
    wait_cycles(3000);
    run_to_done(restart_length);
    if (restart_length != length || bist_fail !== 24'd0) begin
      fail($sformatf("restarted run took %0d cycles against %0d, flags %h", restart_length, length, bist_fail));
    end

    if (errors != 0) begin
      $fatal(1, "tb_psu_mbist: FAIL with %0d errors", errors);
    end
    $display("tb_psu_mbist: PASS");
    $finish;
  end

  // Bound the run time
  initial begin
    #400000;
    $fatal(1, "tb_psu_mbist: FAIL time-out");
  end

endmodule
