// Antenna-data bus stages

module psu_ant (
  input  logic         clk,
  input  logic [511:0] ant_in_data,
  input  logic         ant_in_valid,
  input  logic [6:0]   ant_in_side,
  output logic [511:0] ant_out_data,
  output logic         ant_out_valid,
  output logic [6:0]   ant_out_side
);

  // The bus has no reset, because it keeps running through core reset and MBIST.
  logic [511:0] stage1_data;
  logic         stage1_valid;
  logic [6:0]   stage1_side;
  logic [511:0] stage2_data;
  logic         stage2_valid;
  logic [6:0]   stage2_side;

  // West stage
  always_ff @(posedge clk) begin
    stage1_data  <= ant_in_data;
    stage1_valid <= ant_in_valid;
    stage1_side  <= ant_in_side;
  end

  // East stage
  always_ff @(posedge clk) begin
    stage2_data  <= stage1_data;
    stage2_valid <= stage1_valid;
    stage2_side  <= stage1_side;
  end

  assign ant_out_data  = stage2_data;
  assign ant_out_valid = stage2_valid;
  assign ant_out_side  = stage2_side;

endmodule
