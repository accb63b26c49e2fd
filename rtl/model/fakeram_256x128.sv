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

  // Fault chosen by plusargs
  // A run given +fakeram_fault=N switches the fault on in the one macro whose fail-bit position
  // is N (corner-turn page p macro m is 8p+m, basis store bank k depth d is 16+2k+d). The
  // position comes from the instance path, which the synthesized netlist keeps, so the same run
  // works on RTL and gates. +fakeram_fault_addr (default 255, the last word tested) and
  // +fakeram_fault_bit (default 0) place the stuck bit.
  function automatic int index_after(string path, string key);
    int         value;
    logic [7:0] character;
    logic [7:0] digit;
    value = -1;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        for (int position = start + key.len(); position < path.len(); position++) begin
          character = path[position];
          if (character < "0" || character > "9") begin
            break;
          end
          digit = character - "0";
          value = 10 * value + int'({24'd0, digit});
        end
        break;
      end
    end
    return value;
  endfunction

  function automatic int macro_number(string path);
    int page;
    int slot;
    int bank;
    int depth;
    page  = index_after(path, "g_page[");
    slot  = index_after(path, "g_macro[");
    bank  = index_after(path, "g_bank[");
    depth = index_after(path, "g_depth[");
    if (page >= 0 && slot >= 0) begin
      return 8 * page + slot;
    end
    if (bank >= 0 && depth >= 0) begin
      return 16 + 2 * bank + depth;
    end
    return -1;
  endfunction

  string instance_path = $sformatf("%m");

  initial begin
    int chosen;
    int address;
    int bit_index;
    if ($value$plusargs("fakeram_fault=%d", chosen) && macro_number(instance_path) == chosen) begin
      address = 255;
      bit_index = 0;
      void'($value$plusargs("fakeram_fault_addr=%d", address));
      void'($value$plusargs("fakeram_fault_bit=%d", bit_index));
      fault_addr = 8'(address);
      fault_mask = 128'd1 << bit_index;
      fault_on = 1'b1;
      $display("fakeram_256x128 %s: macro %0d reads bit %0d of address %0d as 1", instance_path, chosen,
               bit_index, address);
    end
  end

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
