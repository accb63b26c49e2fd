// The lane under the rules by which the top drives it, for equivalence proofs of lane mutants
//
// The inputs are free, as at the lane's ports, but pass through two rules that hold at the top
// before they reach the lane:
// - Reset: the lane's reset (the core reset, or MBIST holding the core) lasts at least
//   RESET_MIN cycles. rst_n must be held low for at least 8 clk cycles (interface specification,
//   Resets), and the synchronizer releases the core reset two edges after rst_n rises; an MBIST
//   run holds the core for about 15,400 cycles. Here a shorter pulse on rst is stretched to
//   RESET_MIN cycles.
// - Group starts: a lane's groups start at least 384 cycles apart (specification, Lane
//   arithmetic: a batch is started every 384 cycles), and never while the reset lasts. The
//   sequencer starts lane l when its batch counter reaches 7 + l; the counter counts 384 cycles
//   a batch and rests at 0 between batches, and it is reset with the lane. Here a start that
//   comes sooner is dropped.
// The other inputs stay free. Every input sequence that the top can present to a lane passes
// through unchanged, so a proof of this module covers the lane in the design.

module psu_lane_env #(
  parameter int RESET_MIN = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         grp_start,
  input  logic         grp_idle,
  input  logic [5:0]   grp_index,
  input  logic [1:0]   grp_tag,
  input  logic [1:0]   grp_frac,
  input  logic [127:0] ch_word,
  input  logic         ch_word_load,
  input  logic [511:0] anc_data,
  input  logic         anc_load_lo,
  input  logic         anc_load_hi,
  output logic         res_valid,
  input  logic         res_take,
  output logic         res_idle,
  output logic [5:0]   res_index,
  output logic [1:0]   res_tag,
  output logic [5:0]   res_shift,
  output logic [79:0]  res_r,
  output logic [511:0] res_q
);

  // Stretch the reset
  logic [3:0] reset_left;
  logic       lane_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_left <= 4'(RESET_MIN - 1);
    end else if (reset_left != 4'd0) begin
      reset_left <= reset_left - 4'd1;
    end
  end

  assign lane_rst = rst | (reset_left != 4'd0);

  // Space the group starts
  logic [8:0] since_start;
  logic       started;
  logic       lane_start;

  assign lane_start = grp_start & ~lane_rst & (~started | (since_start == 9'd384));

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      started     <= 1'b0;
      since_start <= 9'd0;
    end else if (lane_start) begin
      started     <= 1'b1;
      since_start <= 9'd1;
    end else if (since_start != 9'd384) begin
      since_start <= since_start + 9'd1;
    end
  end

  psu_lane u_lane (
    .clk          (clk),
    .rst          (lane_rst),
    .grp_start    (lane_start),
    .grp_idle     (grp_idle),
    .grp_index    (grp_index),
    .grp_tag      (grp_tag),
    .grp_frac     (grp_frac),
    .ch_word      (ch_word),
    .ch_word_load (ch_word_load),
    .anc_data     (anc_data),
    .anc_load_lo  (anc_load_lo),
    .anc_load_hi  (anc_load_hi),
    .res_valid    (res_valid),
    .res_take     (res_take),
    .res_idle     (res_idle),
    .res_index    (res_index),
    .res_tag      (res_tag),
    .res_shift    (res_shift),
    .res_r        (res_r),
    .res_q        (res_q)
  );

endmodule
