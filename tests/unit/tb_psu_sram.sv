// SRAM wrapper testbench

module tb_psu_sram;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;
  logic         bist_sel = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [1:0]   bist_data = '0;
  logic         bist_check = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_fail;

  psu_sram dut (.*);

  // Gated twin on the same inputs
  logic [127:0] gated_rdata;
  logic         gated_fail;

  psu_sram #(
    .GATED_READ(1'b1)
  ) gated (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (gated_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (gated_fail)
  );

  always #1 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // Count macro clock edges
  int macro_edges = 0;
  always @(posedge dut.macro_clk) macro_edges++;

  // Reference memory and read pipeline
  logic [127:0] reference [256];
  logic [127:0] expected_rdata;
  logic         read_due [4];
  logic [127:0] read_word [4];

  task automatic idle();
    ce = 1'b0;
    we = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_check = 1'b0;
    bist_clear = 1'b0;
  endtask

  // Run one cycle: inputs are driven at the falling edge, rdata is checked there too
  task automatic cycle(input logic check_functional);
    @(negedge clk);
    read_due[3] = read_due[2];
    read_word[3] = read_word[2];
    read_due[2] = read_due[1];
    read_word[2] = read_word[1];
    read_due[1] = read_due[0];
    read_word[1] = read_word[0];
    read_due[0] = 1'b0;
    if (read_due[3]) begin
      expected_rdata = read_word[3];
    end
    if (check_functional && rdata !== expected_rdata) begin
      fail($sformatf("rdata %h, expected %h", rdata, expected_rdata));
    end
    if (check_functional && gated_rdata !== (read_due[3] ? read_word[3] : 128'd0)) begin
      fail($sformatf("gated rdata %h, expected %h", gated_rdata, read_due[3] ? read_word[3] : 128'd0));
    end
    if (gated_fail !== bist_fail) begin
      fail("gated fail flag differs");
    end
  endtask

  // Drive a functional request for this cycle
  task automatic request(input logic write, input logic [7:0] address, input logic [127:0] data);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    read_due[0] = !write;
    read_word[0] = reference[address];
    if (write) begin
      reference[address] = data;
    end
  endtask

  function automatic logic [127:0] pattern(input logic [1:0] data, input logic [7:0] address);
    logic even_bit;
    logic odd_bit;
    even_bit = (data[1] & ~address[0]) ^ data[0];
    odd_bit  = (data[1] &  address[0]) ^ data[0];
    return {64{odd_bit, even_bit}};
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int accesses;
  int edges_before;

  initial begin
    $display("tb_psu_sram: start");
    for (int i = 0; i < 4; i++) begin
      read_due[i] = 1'b0;
      read_word[i] = '0;
    end
    expected_rdata = '0;

    // Hold reset
    repeat (4) cycle(1'b0);
    rst = 1'b0;
    cycle(1'b0);

    // Fill the memory
    $display("tb_psu_sram: fill");
    for (int a = 0; a < 256; a++) begin
      request(1'b1, 8'(a), random_word());
      cycle(1'b0);
    end
    idle();
    repeat (4) cycle(1'b0);
    expected_rdata = rdata;

    // Random traffic with idle cycles and back-to-back access to one address
    $display("tb_psu_sram: random traffic");
    accesses = 0;
    edges_before = macro_edges;
    for (int n = 0; n < 4000; n++) begin
      int kind;
      kind = $urandom_range(0, 9);
      idle();
      if (kind < 4) begin
        request(1'b0, 8'($urandom_range(0, 255)), '0);
        accesses++;
      end else if (kind < 7) begin
        request(1'b1, 8'($urandom_range(0, 255)), random_word());
        accesses++;
      end else if (kind < 9) begin
        request(n[0], addr, random_word());
        accesses++;
      end
      cycle(1'b1);
    end
    idle();
    repeat (4) cycle(1'b1);
    if (macro_edges - edges_before != accesses) begin
      fail($sformatf("macro clock gave %0d edges for %0d accesses", macro_edges - edges_before, accesses));
    end

    // Open the clock gate with scan_en
    $display("tb_psu_sram: scan enable opens the gate");
    edges_before = macro_edges;
    scan_en = 1'b1;
    repeat (10) cycle(1'b1);
    scan_en = 1'b0;
    repeat (2) cycle(1'b1);
    if (macro_edges - edges_before < 10) begin
      fail($sformatf("scan_en gave %0d macro edges in 10 cycles", macro_edges - edges_before));
    end

    // Check the exact read latency
    $display("tb_psu_sram: latency");
    request(1'b1, 8'h33, {4{32'hCAFE_0033}});
    cycle(1'b0);
    request(1'b0, 8'h33, '0);
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (rdata === {4{32'hCAFE_0033}}) begin
      fail("read data arrived after two cycles");
    end
    cycle(1'b0);
    if (rdata !== {4{32'hCAFE_0033}}) begin
      fail("read data missing after three cycles");
    end
    expected_rdata = rdata;

    // Write every background through the BIST port and read it back
    for (int background = 0; background < 4; background++) begin
      logic [1:0] data;
      data = 2'(background);
      $display("tb_psu_sram: BIST background %b", data);
      bist_sel = 1'b1;
      idle();
      bist_clear = 1'b1;
      cycle(1'b0);
      idle();
      for (int a = 0; a < 256; a++) begin
        bist_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = 8'(a);
        bist_data = data;
        reference[a] = pattern(data, 8'(a));
        cycle(1'b0);
      end
      idle();

      // Read with a compare three cycles after each request
      for (int a = 0; a < 259; a++) begin
        bist_ce = (a < 256);
        bist_we = 1'b0;
        bist_addr = 8'(a);
        bist_data = data;
        bist_check = (a >= 3);
        cycle(1'b0);
      end
      idle();
      cycle(1'b0);
      if (bist_fail !== 1'b0) begin
        fail($sformatf("fail flag set on a good macro, background %b", data));
      end

      // Read through the functional port
      bist_sel = 1'b0;
      expected_rdata = rdata;
      for (int a = 0; a < 8; a++) begin
        request(1'b0, 8'(a + 120), '0);
        cycle(1'b1);
      end
      idle();
      repeat (4) cycle(1'b1);
    end

    // Expect the wrong background once
    $display("tb_psu_sram: miscompare is sticky");
    bist_sel = 1'b1;
    bist_ce = 1'b1;
    bist_addr = 8'd7;
    bist_data = 2'b10;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    cycle(1'b0);
    bist_check = 1'b1;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (bist_fail !== 1'b1) begin
      fail("miscompare not flagged");
    end
    repeat (5) cycle(1'b0);
    if (bist_fail !== 1'b1) begin
      fail("fail flag not sticky");
    end

    // Ignore a compare while the wrapper is not selected
    bist_clear = 1'b1;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (bist_fail !== 1'b0) begin
      fail("bist_clear did not clear the flag");
    end
    bist_sel = 1'b0;
    bist_check = 1'b1;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (bist_fail !== 1'b0) begin
      fail("compare made while not selected");
    end

    // Flag a stuck bit from the macro model
    $display("tb_psu_sram: injected stuck bit");
    dut.macro.fault_addr = 8'd200;
    dut.macro.fault_mask = 128'd1 << 76;
    dut.macro.fault_on = 1'b1;
    gated.macro.fault_addr = 8'd200;
    gated.macro.fault_mask = 128'd1 << 76;
    gated.macro.fault_on = 1'b1;
    bist_sel = 1'b1;
    bist_ce = 1'b1;
    bist_addr = 8'd199;
    bist_data = 2'b11;
    cycle(1'b0);
    bist_addr = 8'd200;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    bist_check = 1'b1;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (bist_fail !== 1'b0) begin
      fail("good word flagged");
    end
    bist_check = 1'b1;
    cycle(1'b0);
    idle();
    cycle(1'b0);
    if (bist_fail !== 1'b1) begin
      fail("stuck bit not flagged");
    end
    dut.macro.fault_on = 1'b0;
    gated.macro.fault_on = 1'b0;

    // Clear the flag with reset
    rst = 1'b1;
    cycle(1'b0);
    rst = 1'b0;
    cycle(1'b0);
    if (bist_fail !== 1'b0) begin
      fail("reset did not clear the flag");
    end

    if (errors != 0) begin
      $fatal(1, "tb_psu_sram: FAIL with %0d errors", errors);
    end
    $display("tb_psu_sram: PASS");
    $finish;
  end

  // Bound the run time
  initial begin
    #100000;
    $fatal(1, "tb_psu_sram: FAIL time-out");
  end

endmodule
