// CORDIC vectoring and replay engine

module psu_cordic (
  input  logic               clk,
  input  logic               in_vector,
  input  logic signed [21:0] in_u,
  input  logic signed [21:0] in_v,
  output logic signed [21:0] out_u,
  output logic signed [21:0] out_v
);

  // Stage s takes iteration s; iteration 15 joins the gain compensation.
  localparam int STAGES = 15;
  localparam int ITERATIONS = 16;

  logic               stage_vector [STAGES];
  logic signed [21:0] stage_x [STAGES];
  logic signed [21:0] stage_y [STAGES];
  logic signed [21:0] first_x;
  logic signed [21:0] first_y;
  logic signed [21:0] next_x [1:STAGES-1];
  logic signed [21:0] next_y [1:STAGES-1];
  logic               flip;
  logic               record_flip;
  logic [ITERATIONS-1:0] direction;
  logic                  first_direction;
  logic [STAGES-1:1]     middle_direction;
  logic                  last_direction;
  logic [ITERATIONS-1:0] record_direction;
  logic signed [21:0] last_step_x;
  logic signed [21:0] last_step_y;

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

    for (int stage = 1; stage < STAGES; stage++) begin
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

  assign direction = {last_direction, middle_direction, first_direction};

  // Keep the directions of the last vectoring, because the replays of one step follow it stage by stage.
  always_ff @(posedge clk) begin
    stage_vector[0] <= in_vector;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_vector[stage] <= stage_vector[stage-1];
    end
    stage_x[0] <= first_x;
    stage_y[0] <= first_y;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_x[stage] <= next_x[stage];
      stage_y[stage] <= next_y[stage];
    end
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
  always_comb begin
    logic signed [21:0] x_shifted;
    logic signed [21:0] y_shifted;

    last_direction = stage_vector[STAGES-1] ? ~stage_y[STAGES-1][21] : record_direction[ITERATIONS-1];
    x_shifted = stage_x[STAGES-1] >>> (ITERATIONS - 1);
    y_shifted = stage_y[STAGES-1] >>> (ITERATIONS - 1);
    last_step_x = last_direction ? y_shifted : -y_shifted;
    last_step_y = last_direction ? -x_shifted : x_shifted;
  end

  // remove the CORDIC gain
  psu_cordic_gain u_gain_u (
    .value       (stage_x[STAGES-1]),
    .step        (last_step_x),
    .compensated (out_u)
  );

  psu_cordic_gain u_gain_v (
    .value       (stage_y[STAGES-1]),
    .step        (last_step_y),
    .compensated (out_v)
  );

endmodule
