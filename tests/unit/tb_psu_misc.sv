// Bus stage and synchronizer testbench

module tb_psu_misc;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         rst;
  logic         rst_async_n;
  logic [3:0]   sync_d = '0;
  logic [3:0]   sync_q;
  logic [511:0] ant_in_data = '0;
  logic         ant_in_valid = 1'b0;
  logic [6:0]   ant_in_side = '0;
  logic [511:0] ant_out_data;
  logic         ant_out_valid;
  logic [6:0]   ant_out_side;

  psu_rst_sync reset_sync (.*);

  psu_sync #(
    .WIDTH      (4),
    .RESET_VALUE(4'b1010)
  ) synchronizer (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sync_d),
    .q    (sync_q)
  );

  psu_ant bus (.*);

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // Drive the bus at every falling edge and keep its history
  logic [519:0] sent [$];

  task automatic drive_bus();
    logic [519:0] beat;
    for (int w = 0; w < 17; w++) begin
      beat[w * 32 +: 32] = $urandom;
    end
    {ant_in_side, ant_in_valid, ant_in_data} = beat[519:0];
    sent.push_back(beat);
  endtask

  task automatic step();
    @(negedge clk);
    if (sent.size() > 1) begin
      if ({ant_out_side, ant_out_valid, ant_out_data} !== sent[sent.size() - 2]) begin
        fail("bus output is not the input of two cycles before");
      end
    end
    drive_bus();
  endtask

  initial begin
    $display("tb_psu_misc: start");

    // Run the bus through reset
    $display("tb_psu_misc: bus keeps running in reset");
    drive_bus();
    repeat (10) step();
    if (rst !== 1'b1 || rst_async_n !== 1'b0 || sync_q !== 4'b1010) begin
      fail("reset values wrong while rst_n is low");
    end

    // Release after two edges
    $display("tb_psu_misc: reset release");
    rst_n = 1'b1;
    step();
    if (rst !== 1'b1) begin
      fail("reset released after one edge");
    end
    step();
    if (rst !== 1'b0 || rst_async_n !== 1'b1) begin
      fail("reset not released after two edges");
    end

    // Delay synchronizer data by two edges
    $display("tb_psu_misc: synchronizer");
    if (sync_q !== 4'b0000) begin
      fail("synchronizer did not follow its input after reset");
    end
    sync_d = 4'b0110;
    step();
    if (sync_q !== 4'b0000) begin
      fail("synchronizer passed data after one edge");
    end
    step();
    if (sync_q !== 4'b0110) begin
      fail("synchronizer did not pass data after two edges");
    end

    // Assert without a clock edge
    $display("tb_psu_misc: asynchronous assertion");
    #0.5;
    rst_n = 1'b0;
    #0.1;
    if (rst !== 1'b1 || rst_async_n !== 1'b0 || sync_q !== 4'b1010) begin
      fail("reset did not assert at once");
    end
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    // Follow the pin in test mode
    $display("tb_psu_misc: test mode");
    test_mode = 1'b1;
    rst_n = 1'b0;
    #0.1;
    if (rst !== 1'b1 || rst_async_n !== 1'b0) begin
      fail("test mode reset does not follow the pin low");
    end
    step();
    rst_n = 1'b1;
    #0.1;
    if (rst !== 1'b0 || rst_async_n !== 1'b1) begin
      fail("test mode reset does not follow the pin high");
    end
    repeat (20) step();

    if (errors != 0) begin
      $fatal(1, "tb_psu_misc: FAIL with %0d errors", errors);
    end
    $display("tb_psu_misc: PASS");
    $finish;
  end

  // Bound the run time
  initial begin
    #10000;
    $fatal(1, "tb_psu_misc: FAIL time-out");
  end

endmodule
