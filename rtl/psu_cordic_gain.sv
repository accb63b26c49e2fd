// CORDIC gain compensation

module psu_cordic_gain (
  input  logic signed [21:0] value,
  input  logic signed [21:0] step,
  output logic signed [21:0] compensated
);

  // 39797 is 2^16 divided by the gain of 16 iterations, rounded
  localparam logic signed [16:0] SCALE = 17'sd39797;

  logic signed [38:0] scaled;
  // Only bits 37 to 16 are kept, because the gain is below one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  // scale value + step in one adder tree, so that the step adds no carry chain of its own
  assign scaled      = value * SCALE + step * SCALE;
  assign rounded     = scaled + 39'sd32768;
  assign compensated = rounded[37:16];

endmodule
