// CORDIC vectoring and replay engine

module psu_cordic (
  input  logic               clk,
  input  logic               in_vector,
  input  logic signed [21:0] in_u,
  input  logic signed [21:0] in_v,
  output logic signed [21:0] out_u,
  output logic signed [21:0] out_v
);

  // Stage s takes iteration s. Stage 14 keeps only the top bits of its words, because the
  // gain compensation starts from its inputs, and iteration 15 joins the compensation.
  localparam int STAGES = 15;
  localparam int ITERATIONS = 16;
  localparam int LAST = STAGES - 1;

  logic               stage_vector [STAGES];
  logic signed [21:0] stage_x [LAST];
  logic signed [21:0] stage_y [LAST];
  logic signed [21:0] first_x;
  logic signed [21:0] first_y;
  logic signed [21:0] next_x [1:LAST-1];
  logic signed [21:0] next_y [1:LAST-1];
  // Only bits 22 to 15 of iteration 14 are kept, for the step and the wrap.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [22:0] total_x;
  logic signed [22:0] total_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         top_x;
  logic [7:0]         top_y;
  logic               flip;
  logic               record_flip;
  logic [ITERATIONS-1:0] direction;
  logic                  first_direction;
  logic [LAST-1:1]       middle_direction;
  logic                  turn_direction;
  logic                  turn_ahead;
  logic                  last_ahead;
  logic                  last_direction;
  logic [ITERATIONS-1:0] record_direction;

  // first stage: flip into the right half plane and take iteration 0
  always_comb begin
    logic negate_xu;
    logic negate_xv;
    logic negate_yu;
    logic negate_yv;

    // The flip is folded into iteration 0, whose shift is zero, so that no separate negation sits in the stage.
    flip = in_vector ? in_u[21] : record_flip;
    if (in_vector) begin
      first_direction = flip ? (in_v[21] | (in_v == 22'sd0)) : ~in_v[21];
    end else begin
      first_direction = record_direction[0];
    end
    negate_xu = flip;
    negate_xv = flip ^ ~first_direction;
    negate_yv = flip;
    negate_yu = flip ^ first_direction;
    first_x = (in_u ^ {22{negate_xu}}) + (in_v ^ {22{negate_xv}}) + 22'(negate_xu) + 22'(negate_xv);
    first_y = (in_v ^ {22{negate_yv}}) + (in_u ^ {22{negate_yu}}) + 22'(negate_yv) + 22'(negate_yu);
  end

  // later iterations
  always_comb begin
    logic signed [21:0] x;
    logic signed [21:0] y;
    logic signed [21:0] x_shifted;
    logic signed [21:0] y_shifted;

    for (int stage = 1; stage < LAST; stage++) begin
      x = stage_x[stage-1];
      y = stage_y[stage-1];
      middle_direction[stage] = stage_vector[stage-1] ? ~y[21] : record_direction[stage];
      x_shifted = x >>> stage;
      y_shifted = y >>> stage;
      if (middle_direction[stage]) begin
        x = x + y_shifted;
        y = y - x_shifted;
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
      end
      next_x[stage] = x;
      next_y[stage] = y;
    end
  end

  // iteration 14 at full width, with the carry out of the word kept for the compensation
  always_comb begin
    logic signed [22:0] x_shifted;
    logic signed [22:0] y_shifted;

    turn_direction = stage_vector[LAST-1] ? ~stage_y[LAST-1][21] : record_direction[LAST];
    x_shifted = 23'(stage_x[LAST-1] >>> LAST);
    y_shifted = 23'(stage_y[LAST-1] >>> LAST);
    if (turn_direction) begin
      total_x = 23'(stage_x[LAST-1]) + y_shifted;
      total_y = 23'(stage_y[LAST-1]) - x_shifted;
    end else begin
      total_x = 23'(stage_x[LAST-1]) - y_shifted;
      total_y = 23'(stage_y[LAST-1]) + x_shifted;
    end
  end

  assign direction = {last_direction, turn_direction, middle_direction, first_direction};

  // Keep the directions of the last vectoring, because the replays of one step follow it stage by stage.
  always_ff @(posedge clk) begin
    stage_vector[0] <= in_vector;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_vector[stage] <= stage_vector[stage-1];
    end
    stage_x[0] <= first_x;
    stage_y[0] <= first_y;
    for (int stage = 1; stage < LAST; stage++) begin
      stage_x[stage] <= next_x[stage];
      stage_y[stage] <= next_y[stage];
    end
    top_x <= total_x[22:15];
    top_y <= total_y[22:15];
    if (in_vector) begin
      record_flip         <= flip;
      record_direction[0] <= direction[0];
    end
    for (int iteration = 1; iteration < ITERATIONS; iteration++) begin
      if (stage_vector[iteration-1]) begin
        record_direction[iteration] <= direction[iteration];
      end
    end
  end

  // Take iteration 15 inside the gain compensation, where its small step joins the multiplier's adder tree.
  // Its step is the top seven bits of the other word, negated against the direction.
  assign last_direction = stage_vector[LAST] ? ~top_y[6] : record_direction[ITERATIONS-1];

  // Register the directions of iterations 14 and 15 a cycle early for the compensation, which
  // negates its partner and step late in a cycle of its own. A replay right behind a vectoring
  // takes the direction that the vectoring records at the same edge.
  always_ff @(posedge clk) begin
    turn_ahead <= stage_vector[LAST-2] ? ~next_y[LAST-1][21] : (stage_vector[LAST-1] ? turn_direction : record_direction[LAST]);
    last_ahead <= stage_vector[LAST-1] ? ~total_y[21] : (stage_vector[LAST] ? last_direction : record_direction[ITERATIONS-1]);
  end

  // remove the CORDIC gain
  psu_cordic_gain u_gain_u (
    .clk            (clk),
    .value          (stage_x[LAST-1]),
    .partner        (stage_y[LAST-1][21:LAST]),
    .partner_negate (~turn_ahead),
    .total_top      (top_x[7:6]),
    .step           (top_y[6:0]),
    .step_negate    (~last_ahead),
    .compensated    (out_u)
  );

  psu_cordic_gain u_gain_v (
    .clk            (clk),
    .value          (stage_y[LAST-1]),
    .partner        (stage_x[LAST-1][21:LAST]),
    .partner_negate (turn_ahead),
    .total_top      (top_y[7:6]),
    .step           (top_x[6:0]),
    .step_negate    (last_ahead),
    .compensated    (out_v)
  );

endmodule
