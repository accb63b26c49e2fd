// Basis interpolation of one entry

module psu_interp (
  input  logic [31:0] low,
  input  logic [31:0] high,
  input  logic [1:0]  weight,
  output logic [31:0] entry
);

  // Form (4 - f) * low + f * high as 2 * first + second + low, where weight bit 1 picks the
  // doubled term and bit 0 the single one. That needs no subtractor, and f = 0 gives low back.
  always_comb begin
    logic signed [15:0] low_part;
    logic signed [15:0] high_part;
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [19:0] sum;

    for (int part = 0; part < 2; part++) begin
      low_part  = low[16*part +: 16];
      high_part = high[16*part +: 16];
      first     = weight[1] ? high_part : low_part;
      second    = weight[0] ? high_part : low_part;
      sum       = (20'(first) <<< 1) + 20'(second) + 20'(low_part) + 20'sd2;
      entry[16*part +: 16] = 16'(sum >>> 2);
    end
  end

endmodule
