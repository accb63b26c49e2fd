// Test top of the block views

module psu_views_top (
  clk,
  channel_in,
  bus_in,
  result_out,
  bus_out
);
  input clk;
  input channel_in;
  input bus_in;
  output result_out;
  output bus_out;

  wire clk_south;
  wire clk_west;
  wire clk_north;
  wire clk_east;
  wire channel_d;
  wire bus_d;
  wire result_q;
  wire bus_q;
  wire [255:0] ch_tdata;
  wire [63:0] res_tdata;
  wire [511:0] ant_in_data;
  wire [511:0] ant_out_data;

  // Clock ring around the block
  // Each leaf net stays on one side of the block or turns one corner, so no net has to cross it.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A(clk),
    .Y(clk_south)
  );
  BUFx4_ASAP7_75t_R u_clock_west (
    .A(clk_south),
    .Y(clk_west)
  );
  BUFx4_ASAP7_75t_R u_clock_north (
    .A(clk_west),
    .Y(clk_north)
  );
  BUFx4_ASAP7_75t_R u_clock_east (
    .A(clk_south),
    .Y(clk_east)
  );

  // Launch into the channel input on the north edge
  BUFx2_ASAP7_75t_R u_channel_in_buffer (
    .A(channel_in),
    .Y(channel_d)
  );
  DFFHQNx1_ASAP7_75t_R u_channel_launch (
    .CLK(clk_north),
    .D(channel_d),
    .QN(ch_tdata[0])
  );

  // Launch into the pass-through bus on the west edge
  BUFx2_ASAP7_75t_R u_bus_in_buffer (
    .A(bus_in),
    .Y(bus_d)
  );
  DFFHQNx1_ASAP7_75t_R u_bus_launch (
    .CLK(clk_west),
    .D(bus_d),
    .QN(ant_in_data[301])
  );

  psu u_psu (
    .clk(clk),
    .ch_tdata(ch_tdata),
    .res_tdata(res_tdata),
    .ant_in_data(ant_in_data),
    .ant_out_data(ant_out_data)
  );

  // Capture the result on the south edge
  DFFHQNx1_ASAP7_75t_R u_result_capture (
    .CLK(clk_south),
    .D(res_tdata[0]),
    .QN(result_q)
  );
  BUFx2_ASAP7_75t_R u_result_out_buffer (
    .A(result_q),
    .Y(result_out)
  );

  // Capture the pass-through bus on the east edge
  DFFHQNx1_ASAP7_75t_R u_bus_capture (
    .CLK(clk_east),
    .D(ant_out_data[300]),
    .QN(bus_q)
  );
  BUFx2_ASAP7_75t_R u_bus_out_buffer (
    .A(bus_q),
    .Y(bus_out)
  );
endmodule
