// Pipelined unsigned multiplier

module psu_umul #(
  parameter int A_WIDTH   = 20,
  parameter int B_WIDTH   = 17,
  parameter int TAG_WIDTH = 6
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic [A_WIDTH-1:0]         in_a,
  input  logic [B_WIDTH-1:0]         in_b,
  input  logic [TAG_WIDTH-1:0]       in_tag,
  output logic                       out_valid,
  output logic [A_WIDTH+B_WIDTH-1:0] out_product,
  output logic [TAG_WIDTH-1:0]       out_tag
);

  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = (B_WIDTH + SLICES - 1) / SLICES;
  localparam int PAD_WIDTH   = SLICES * SLICE_WIDTH;
  localparam int OUT_WIDTH   = A_WIDTH + B_WIDTH;

  // Register the operands
  logic                 operand_valid;
  logic [A_WIDTH-1:0]   operand_a;
  logic [B_WIDTH-1:0]   operand_b;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= in_a;
    operand_b <= in_b;
    operand_tag <= in_tag;
  end

  // Form the partial products
  // Slicing b keeps each product tree shallow enough for one stage at the slow corner.
  logic                           partial_valid;
  logic [A_WIDTH+SLICE_WIDTH-1:0] partial [SLICES];
  logic [TAG_WIDTH-1:0]           partial_tag;
  logic [PAD_WIDTH-1:0]           padded_b;

  assign padded_b = PAD_WIDTH'(operand_b);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      partial[slice] <= operand_a * padded_b[SLICE_WIDTH*slice +: SLICE_WIDTH];
    end
    partial_tag <= operand_tag;
  end

  // Add the partial products
  logic [OUT_WIDTH-1:0] product_sum;

  always_comb begin
    product_sum = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      product_sum = product_sum + (OUT_WIDTH'(partial[slice]) << (SLICE_WIDTH * slice));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_product <= product_sum;
    out_tag <= partial_tag;
  end

endmodule
