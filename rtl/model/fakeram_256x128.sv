// Simulation model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Fault injection, off by default
  // A testbench sets these by hierarchical reference. While fault_on is high, every read of
  // fault_addr returns the bits in fault_mask as 1 (stuck at 1). The stored word is untouched,
  // so the fault can be switched on for a single read.
  logic [127:0] fault_mask = '0;
  logic [7:0]   fault_addr = '0;
  logic         fault_on   = 1'b0;

  logic [127:0] memory [256];
  logic [127:0] read_word;

  // Apply the stuck bits on the read path
  always_comb begin
    read_word = memory[addr_in];
    if (fault_on && addr_in == fault_addr) begin
      read_word = read_word | fault_mask;
    end
  end

  // Read before write
  // A write cycle returns the old word on rd_out, as the kit's own model does, and a plain
  // overwrite replaces the kit model's OR of write data into the word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
