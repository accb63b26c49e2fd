// Radix-4 Booth multiplier, 16 by 16 bits signed

module psu_booth16 (
  input  logic               clk,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic [31:0] rows [8];
  logic [7:0]  negate;
  logic [31:0] upper_sum;
  logic [31:0] upper_carry;
  logic [31:0] lower_sum;
  logic [31:0] lower_carry;
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;
  logic [31:0] stage_sum;
  logic [31:0] stage_carry;
  logic        stage_negate;

  // encode the digits and select the partial products
  always_comb begin
    logic        low;
    logic        middle;
    logic        high;
    logic        one;
    logic        two;
    logic [16:0] selected;
    logic [16:0] single;
    logic [16:0] double;
    logic [31:0] placed;

    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      low      = (digit == 0) ? 1'b0 : multiplier[2*digit-1];
      middle   = multiplier[2*digit];
      high     = multiplier[2*digit+1];
      one      = middle ^ low;
      two      = (high & ~middle & ~low) | (~high & middle & low);
      selected = ({17{one}} & single | {17{two}} & double) ^ {17{high}};
      negate[digit] = high;

      // Extend the sign with constant ones instead of a column of sign bits
      if (digit == 0) begin
        placed = {12'b0, ~selected[16], selected[16], selected[16], selected};
      end else begin
        placed = {13'b0, 1'b1, ~selected[16], selected} << (2 * digit);
      end
      rows[digit] = placed;
    end

    // add each negation at the bottom of the next row
    for (int digit = 1; digit < 8; digit++) begin
      rows[digit][2*digit-2] = negate[digit-1];
    end
  end

  // reduce eight rows to two
  psu_compress42 #(.WIDTH(32)) u_lower (
    .in0   (rows[0]),
    .in1   (rows[1]),
    .in2   (rows[2]),
    .in3   (rows[3]),
    .sum   (lower_sum),
    .carry (lower_carry)
  );

  psu_compress42 #(.WIDTH(32)) u_upper (
    .in0   (rows[4]),
    .in1   (rows[5]),
    .in2   (rows[6]),
    .in3   (rows[7]),
    .sum   (upper_sum),
    .carry (upper_carry)
  );

  psu_compress42 #(.WIDTH(32)) u_final (
    .in0   (lower_sum),
    .in1   (lower_carry),
    .in2   (upper_sum),
    .in3   (upper_carry),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    stage_sum    <= tree_sum;
    stage_carry  <= tree_carry;
    stage_negate <= negate[7];
  end

  // The last row's negation has no free place in the tree, so it joins the final adder.
  always_ff @(posedge clk) begin
    product <= stage_sum + stage_carry + {17'b0, stage_negate, 14'b0};
  end

endmodule
