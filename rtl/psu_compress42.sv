// Row of 4:2 compressors

module psu_compress42 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] select;
  logic [WIDTH-1:0] parity;
  // The top cell's carries leave the word, because the sum is kept modulo 2^WIDTH.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] chain_out;
  logic [WIDTH-1:0] chain_in;
  logic [WIDTH-1:0] carry_bit;
  /* verilator lint_on UNUSEDSIGNAL */

  // Build each cell from XORs and multiplexers, so that every input reaches sum through three XORs
  assign select    = in0 ^ in1;
  assign chain_out = (select & in2) | (~select & in0);
  assign parity     = select ^ in2 ^ in3;
  assign carry_bit = (parity & chain_in) | (~parity & in3);

  // pass the chain one place to the left
  assign chain_in = {chain_out[WIDTH-2:0], 1'b0};

  // weight the outputs
  assign sum   = parity ^ chain_in;
  assign carry = {carry_bit[WIDTH-2:0], 1'b0};

endmodule
