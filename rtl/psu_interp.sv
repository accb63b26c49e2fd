// Basis interpolation of one entry

module psu_interp (
  input  logic [31:0] low,
  input  logic [31:0] high,
  input  logic [1:0]  weight,
  output logic [31:0] entry
);

  // interpolate I and Q alike
  always_comb begin
    logic signed [15:0] low_part;
    logic signed [15:0] high_part;
    logic signed [16:0] difference;
    logic signed [19:0] sum;

    for (int part = 0; part < 2; part++) begin
      low_part   = low[16*part +: 16];
      high_part  = high[16*part +: 16];
      difference = 17'(high_part) - 17'(low_part);
      sum        = (20'(low_part) <<< 2) + 20'sd2;
      if (weight[0]) begin
        sum = sum + 20'(difference);
      end
      if (weight[1]) begin
        sum = sum + (20'(difference) <<< 1);
      end
      entry[16*part +: 16] = 16'(sum >>> 2);
    end
  end

endmodule
