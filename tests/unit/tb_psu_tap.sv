// TAP controller testbench

module tb_psu_tap;

  localparam logic [31:0] EXPECTED_IDCODE = 32'h1D5C_0001;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        mbist_run;
  logic        mbist_done = 1'b0;
  logic [23:0] mbist_fail = '0;

  psu_tap dut (.*);

  always #10 tck = !tck;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at %0t", message, $time);
    errors++;
  endtask

  // Apply one TCK cycle from a falling edge and sample TDO at the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value, output logic tdo_en_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tdo_en_value = tdo_en;
    @(negedge tck);
  endtask

  task automatic move(input logic tms_value);
    logic unused_tdo;
    logic unused_en;
    clock(tms_value, 1'b0, unused_tdo, unused_en);
  endtask

  // Shift a register from Run-Test/Idle and return to it, LSB first
  task automatic shift(input logic instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    logic enable;
    data_out = '0;
    move(1'b1);
    if (instruction) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], bit_out, enable);
      data_out[i] = bit_out;
      if (enable !== 1'b1) begin
        fail($sformatf("tdo_en low while shifting bit %0d", i));
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic read_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  logic [63:0] result;
  logic [3:0]  captured;
  logic        bit_out;
  logic        enable;

  initial begin
    $display("tb_psu_tap: start");
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    @(negedge tck);
    move(1'b0);

    // Read IDCODE after reset, then see TDI follow 32 bits later
    $display("tb_psu_tap: IDCODE after trst_n");
    read_data(40, 64'hFF_0000_0000, result);
    if (result[31:0] !== EXPECTED_IDCODE) begin
      fail($sformatf("IDCODE %h, expected %h", result[31:0], EXPECTED_IDCODE));
    end
    if (result[39:32] !== 8'h00) begin
      fail("IDCODE register is longer than 32 bits");
    end
    clock(1'b0, 1'b0, bit_out, enable);
    if (enable !== 1'b0) begin
      fail("tdo_en high in Run-Test/Idle");
    end

    // Capture the IR pattern
    $display("tb_psu_tap: IR capture and BYPASS");
    load_instruction(4'b1111, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("IR capture %b, expected 0101", captured));
    end

    // Delay TDI by one bit in BYPASS
    read_data(16, 64'hA5C3, result);
    if (result[15:0] !== 16'h4B86) begin
      fail($sformatf("BYPASS gave %h, expected 4b86", result[15:0]));
    end

    // Select BYPASS with every unused code
    $display("tb_psu_tap: unused codes select BYPASS");
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9) begin
        continue;
      end
      load_instruction(4'(code), captured);
      read_data(8, 64'hFF, result);
      if (result[7:0] !== 8'hFE) begin
        fail($sformatf("code %b gave %h in the data path, expected fe", 4'(code), result[7:0]));
      end
    end

    // Write and read back the run bit
    $display("tb_psu_tap: MBIST_CTRL");
    load_instruction(4'b1000, captured);
    read_data(1, 64'h1, result);
    if (result[0] !== 1'b0 || mbist_run !== 1'b1) begin
      fail($sformatf("run bit write: captured %b, run %b", result[0], mbist_run));
    end
    read_data(2, 64'h2, result);
    if (result[1:0] !== 2'b01 || mbist_run !== 1'b1) begin
      fail($sformatf("MBIST_CTRL is not 1 bit long or lost the run bit: %b, run %b", result[1:0], mbist_run));
    end

    // Read the status before and after done
    $display("tb_psu_tap: MBIST_STATUS");
    mbist_fail = 24'hA5_0F3C;
    load_instruction(4'b1001, captured);
    read_data(30, 64'h3FFF_FFFF, result);
    if (result[24:0] !== 25'd0) begin
      fail($sformatf("status before done %h, expected 0", result[24:0]));
    end
    if (result[29:25] !== 5'h1F) begin
      fail("MBIST_STATUS is not 25 bits long");
    end
    mbist_done = 1'b1;
    repeat (3) move(1'b0);
    read_data(25, 64'h0, result);
    if (result[24:0] !== {24'hA5_0F3C, 1'b1}) begin
      fail($sformatf("status after done %h, expected %h", result[24:0], {24'hA5_0F3C, 1'b1}));
    end
    if (mbist_run !== 1'b1) begin
      fail("status access changed the run bit");
    end

    // Return to IDCODE through Test-Logic-Reset, which also clears the run bit
    $display("tb_psu_tap: TMS reset");
    repeat (5) move(1'b1);
    move(1'b0);
    if (mbist_run !== 1'b0) begin
      fail("Test-Logic-Reset left the run bit set");
    end
    read_data(32, 64'h0, result);
    if (result[31:0] !== EXPECTED_IDCODE) begin
      fail($sformatf("IDCODE after TMS reset %h", result[31:0]));
    end

    // Clear the run bit with trst_n
    $display("tb_psu_tap: trst_n");
    load_instruction(4'b1000, captured);
    read_data(1, 64'h1, result);
    if (mbist_run !== 1'b1) begin
      fail("run bit not set");
    end
    #3;
    trst_n = 1'b0;
    #1;
    if (mbist_run !== 1'b0 || tdo_en !== 1'b0) begin
      fail("trst_n did not clear the run bit at once");
    end
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);
    read_data(32, 64'h0, result);
    if (result[31:0] !== EXPECTED_IDCODE) begin
      fail($sformatf("IDCODE after trst_n %h", result[31:0]));
    end

    if (errors != 0) begin
      $fatal(1, "tb_psu_tap: FAIL with %0d errors", errors);
    end
    $display("tb_psu_tap: PASS");
    $finish;
  end

  // Bound the run time
  initial begin
    #1000000;
    $fatal(1, "tb_psu_tap: FAIL time-out");
  end

endmodule
