// Booth multiplier testbench

module tb_psu_booth16;

  logic               clk = 1'b0;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;
  logic signed [31:0] expected [3];
  int                 errors = 0;
  int                 checked = 0;

  psu_booth16 dut (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always #1 clk = ~clk;

  // Compare each product two cycles after its operands
  task automatic apply(input logic signed [15:0] a, input logic signed [15:0] b);
    multiplicand = a;
    multiplier   = b;
    @(posedge clk);
    #0.1;
    expected[2] = expected[1];
    expected[1] = expected[0];
    expected[0] = 32'(a) * 32'(b);
    if (checked >= 2 && product !== expected[2]) begin
      if (errors < 10) $display("FAIL: product %0d, expected %0d", product, expected[2]);
      errors++;
    end
    checked++;
  endtask

  initial begin
    logic signed [15:0] corners [8] = '{16'sh8000, 16'sh8001, 16'shffff, 16'sh0000, 16'sh0001,
                                        16'sh7fff, 16'sh5555, 16'shaaaa};
    $display("tb_psu_booth16: corner operands");
    foreach (corners[i]) begin
      foreach (corners[j]) begin
        apply(corners[i], corners[j]);
      end
    end
    $display("tb_psu_booth16: random operands");
    for (int n = 0; n < 200000; n++) begin
      apply(16'($urandom), 16'($urandom));
    end
    apply(0, 0);
    apply(0, 0);
    if (errors == 0) begin
      $display("tb_psu_booth16: PASS (%0d products)", checked - 2);
    end else begin
      $display("tb_psu_booth16: FAIL (%0d of %0d products wrong)", errors, checked - 2);
    end
    $finish;
  end

endmodule
