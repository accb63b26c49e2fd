// Base-2 logarithm unit

module psu_log2 #(
  parameter int WIDTH     = 57,
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_log,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int EXPONENT_BITS = $clog2(WIDTH);

  // Find the leading one
  logic [EXPONENT_BITS-1:0] leading_one;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (in_value[bit_index]) begin
        leading_one = EXPONENT_BITS'(bit_index);
      end
    end
  end

  logic                     exponent_valid;
  logic [EXPONENT_BITS-1:0] exponent;
  logic [WIDTH-1:0]         exponent_value;
  logic [TAG_WIDTH-1:0]     exponent_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent <= leading_one;
    exponent_value <= in_value;
    exponent_tag <= in_tag;
  end

  // Take the eight bits below the leading one
  // Eight zeros are appended so that a short value reads zeros past its end.
  logic [WIDTH+7:0] padded;
  logic [7:0]       aligned;

  assign padded = {exponent_value, 8'b0};
  assign aligned = 8'(padded >> exponent);

  logic                     mantissa_valid;
  logic [EXPONENT_BITS-1:0] mantissa_exponent;
  logic [7:0]               mantissa;
  logic [TAG_WIDTH-1:0]     mantissa_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    mantissa_exponent <= exponent;
    mantissa <= aligned;
    mantissa_tag <= exponent_tag;
  end

  // Look up the fraction
  logic [9:0] fraction;

  psu_log2_table u_table (
    .mantissa (mantissa),
    .fraction (fraction)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mantissa_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_log <= 16'({mantissa_exponent, fraction});
    out_tag <= mantissa_tag;
  end

endmodule
