// Complex multiplier for the lane MAC

module psu_cmac (
  input  logic               clk,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic               conjugate,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic [2:0]         conjugate_delay;
  logic signed [31:0] re_re;
  logic signed [31:0] im_im;
  logic signed [31:0] re_im;
  logic signed [31:0] im_re;

  // register the operands
  always_ff @(posedge clk) begin
    a_re            <= operand_a[15:0];
    a_im            <= operand_a[31:16];
    b_re            <= operand_b[15:0];
    b_im            <= operand_b[31:16];
    conjugate_delay <= {conjugate_delay[1:0], conjugate};
  end

  // four real products
  psu_booth16 u_re_re (
    .clk          (clk),
    .multiplicand (a_re),
    .multiplier   (b_re),
    .product      (re_re)
  );

  psu_booth16 u_im_im (
    .clk          (clk),
    .multiplicand (a_im),
    .multiplier   (b_im),
    .product      (im_im)
  );

  psu_booth16 u_re_im (
    .clk          (clk),
    .multiplicand (a_re),
    .multiplier   (b_im),
    .product      (re_im)
  );

  psu_booth16 u_im_re (
    .clk          (clk),
    .multiplicand (a_im),
    .multiplier   (b_re),
    .product      (im_re)
  );

  // combine, with conj(a) * b when asked
  always_ff @(posedge clk) begin
    if (conjugate_delay[2]) begin
      product_re <= 33'(re_re) + 33'(im_im);
      product_im <= 33'(re_im) - 33'(im_re);
    end else begin
      product_re <= 33'(re_re) - 33'(im_im);
      product_im <= 33'(re_im) + 33'(im_re);
    end
  end

endmodule
