// Last-word fault for the macro model

module mbist_gate_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  // March C- reads the last address once in each element but the first, in both backgrounds
  localparam logic [7:0] LAST_ADDRESS = 8'd255;
  localparam int LAST_WORD_READS = 10;

  int chosen = -1;
  int bit_index = 0;
  int number;
  int last_word_reads = 0;
  bit armed = 1'b0;

  // Find this macro's fail-bit number and whether +last_read_fault names it
  initial begin
    number = fakeram_256x128.macro_number(fakeram_256x128.instance_path);
    void'($value$plusargs("last_read_fault=%d", chosen));
    void'($value$plusargs("last_read_fault_bit=%d", bit_index));
    if (chosen >= 0 && chosen == number) begin
      armed = 1'b1;
      mbist_gate_tb.probe_macro = number;
      $display("MBIST-GATE: macro %0d (%s) will read bit %0d of address %0d as 1 on its last read", number,
               fakeram_256x128.instance_path, bit_index, LAST_ADDRESS);
    end
  end

  // Count the reads of the run and switch the stuck bit on before the last one
  // Every read from the faulted one on is counted, so the bench can see that it was the last.
  // The model samples fault_on in the active region of the clock edge, so the nonblocking
  // update here first acts on the next read.
  always @(posedge clk) begin
    if (armed && mbist_gate_tb.bist_started && ce_in === 1'b1 && we_in === 1'b0) begin
      if (addr_in === LAST_ADDRESS) begin
        last_word_reads++;
        mbist_gate_tb.probe_last_word_reads = last_word_reads;
        if (fakeram_256x128.fault_on && mbist_gate_tb.probe_fault_cycle < 0) begin
          mbist_gate_tb.probe_fault_cycle = mbist_gate_tb.cycle;
        end
        if (last_word_reads == LAST_WORD_READS - 1) begin
          fakeram_256x128.fault_addr <= LAST_ADDRESS;
          fakeram_256x128.fault_mask <= 128'd1 << bit_index;
          fakeram_256x128.fault_on <= 1'b1;
        end
      end
      if (mbist_gate_tb.probe_fault_cycle >= 0) begin
        mbist_gate_tb.probe_reads_after_fault++;
      end
    end
  end

endmodule
