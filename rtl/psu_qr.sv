// Givens QR by CORDIC

module psu_qr (
  input  logic               clk,
  input  logic               rst,
  input  logic               phase_clear,
  input  logic               quiet,
  input  logic               accumulate,
  input  logic               accumulate_first,
  input  logic [1:0]         accumulate_row,
  input  logic signed [32:0] product_re,
  input  logic signed [32:0] product_im,
  input  logic               start,
  output logic               done,
  output logic [79:0]        result_r,
  output logic [511:0]       result_q
);

  typedef enum logic [2:0] {
    LOAD,
    PHASE,
    GIVENS_RE,
    GIVENS_IM,
    WAIT,
    ROUND,
    CAPTURE
  } step_kind_t;

  typedef struct packed {
    step_kind_t  kind;
    logic [2:0]  column;
    logic [1:0]  row;
  } step_t;

  localparam int WRITE_DELAY = 15;
  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_PHASE = 2'd1;
  localparam logic [1:0] WRITE_RE = 2'd2;
  localparam logic [1:0] WRITE_IM = 2'd3;
  localparam logic [34:0] ROUND_HALF = 35'd16384;
  localparam logic [21:0] ONE_Q17 = 22'd131072;

  // Each row circulates M[i][0..3] and U[i][0..3] through an 8-word ring that turns in every cycle, so
  // slot s is at the head when the phase is s. A word holds re in bits 21:0 and im in bits 43:22, and
  // during the product a slot holds one 35-bit sum instead. A word read at the head comes back through
  // the engine 16 cycles later, in time for its next turn, and the step table relies on that.
  logic [43:0]  ring [4][8];
  logic [43:0]  ring_next [4][8];
  logic [2:0]   phase;

  // step sequencer
  logic         running;
  logic [4:0]   entry;
  step_t        current;
  logic [2:0]   entry_step;
  step_kind_t   kind;
  logic [2:0]   column;
  logic [1:0]   row;
  logic         go;
  logic [2:0]   step;
  logic         last_step;

  // engine
  logic         issue;
  logic         issue_vector;
  logic [43:0]  word_i;
  logic [43:0]  word_j;
  logic [21:0]  engine_u;
  logic [21:0]  engine_v;
  logic [21:0]  rotated_u;
  logic [21:0]  rotated_v;
  logic [15:0]  q_re;
  logic [15:0]  q_im;
  logic [1:0]   issue_code;
  logic [1:0]   write_code [WRITE_DELAY];
  logic [1:0]   write_row_i [WRITE_DELAY];
  logic [1:0]   write_row_j [WRITE_DELAY];

  // The entry is decoded a cycle ahead, so that the engine's operand multiplexers are driven from registers.
  assign kind   = current.kind;
  assign column = current.column;
  assign row    = current.row;

  // An entry starts when its column's slot is at the ring head and then runs one revolution.
  assign go        = running && (entry_step != 3'd0 || phase == column);
  assign step      = entry_step;
  assign last_step = kind == CAPTURE || step == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      entry      <= 5'd0;
      entry_step <= 3'd0;
    end else if (start) begin
      running    <= 1'b1;
      entry      <= 5'd0;
      entry_step <= 3'd0;
      current    <= decode(5'd0);
    end else if (go) begin
      if (last_step) begin
        entry_step <= 3'd0;
        entry      <= entry + 5'd1;
        current    <= decode(entry + 5'd1);
        if (kind == CAPTURE) begin
          running <= 1'b0;
        end
      end else begin
        entry_step <= step + 3'd1;
      end
    end
  end

  assign done = go && kind == CAPTURE;

  // ring phase, cleared when the product sums start
  always_ff @(posedge clk) begin
    if (rst || phase_clear) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // Select the engine operands at the ring head. A quiet run (an idle group) issues nothing, and the
  // engine takes zeros whenever it is not issued, so that it holds still instead of turning over the
  // words that pass the head.
  assign issue        = go && !quiet && (kind == PHASE || kind == GIVENS_RE || kind == GIVENS_IM);
  assign issue_vector = issue && step == 3'd0 && kind != GIVENS_IM;
  assign word_i       = ring[row][0];
  assign word_j       = ring[column[1:0]][0];

  always_comb begin
    engine_u   = 22'd0;
    engine_v   = 22'd0;
    issue_code = WRITE_NONE;
    if (issue) begin
      case (kind)
        PHASE: begin
          engine_u   = word_i[21:0];
          engine_v   = word_i[43:22];
          issue_code = WRITE_PHASE;
        end
        GIVENS_RE: begin
          engine_u   = word_j[21:0];
          engine_v   = word_i[21:0];
          issue_code = WRITE_RE;
        end
        default: begin
          engine_u   = word_j[43:22];
          engine_v   = word_i[43:22];
          issue_code = WRITE_IM;
        end
      endcase
    end
  end

  psu_cordic u_engine (
    .clk       (clk),
    .in_vector (issue_vector),
    .in_u      (engine_u),
    .in_v      (engine_v),
    .out_u     (rotated_u),
    .out_v     (rotated_v)
  );

  // delay the write-back control to the engine output
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < WRITE_DELAY; stage++) begin
        write_code[stage] <= WRITE_NONE;
      end
    end else begin
      write_code[0] <= issue_code;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        write_code[stage] <= write_code[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row_i[0] <= row;
    write_row_j[0] <= column[1:0];
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      write_row_i[stage] <= write_row_i[stage-1];
      write_row_j[stage] <= write_row_j[stage-1];
    end
  end

  // one rounding unit, shared by the rows
  assign q_re = round_q15(word_i[21:0], 1'b0);
  assign q_im = round_q15(word_i[43:22], 1'b1);

  // ring update
  always_comb begin
    logic [34:0]        head_sum;
    logic [34:0]        opposite_sum;
    logic [34:0]        base_head;
    logic [34:0]        base_opposite;
    logic signed [32:0] add_head;
    logic signed [32:0] add_opposite;
    logic [21:0]        scaled_re;
    logic [21:0]        scaled_im;
    logic [1:0]         write_i;
    logic [1:0]         write_j;
    logic [1:0]         written;

    written = write_code[WRITE_DELAY-1];
    write_i = write_row_i[WRITE_DELAY-1];
    write_j = write_row_j[WRITE_DELAY-1];
    add_head     = phase[2] ? product_im : product_re;
    add_opposite = phase[2] ? product_re : product_im;

    for (int i = 0; i < 4; i++) begin

      // rotate by one word
      for (int position = 0; position < 8; position++) begin
        ring_next[i][position] = ring[i][(position + 1) % 8];
      end
      head_sum      = ring[i][0][34:0];
      opposite_sum  = ring[i][4][34:0];
      base_head     = accumulate_first ? ROUND_HALF : head_sum;
      base_opposite = accumulate_first ? ROUND_HALF : opposite_sum;
      scaled_re     = 22'($signed({round_product(head_sum[34:15]), 2'b00}));
      scaled_im     = 22'($signed({round_product(opposite_sum[34:15]), 2'b00}));

      // Add a product term to the slots at positions 0 and 4, which hold the re and im sums of one entry.
      if (accumulate && accumulate_row == 2'(i)) begin
        ring_next[i][7] = {9'd0, base_head + 35'(add_head)};
        ring_next[i][3] = {9'd0, base_opposite + 35'(add_opposite)};
      end

      // Load M = P << 2 and the identity into U. A quiet run clears the ring instead, which then
      // turns nothing but zeros until the next product.
      if (go && kind == LOAD && step < 3'd4) begin
        ring_next[i][7] = quiet ? 44'd0 : {scaled_im, scaled_re};
        ring_next[i][3] = {22'd0, (step[1:0] == 2'(i) && !quiet) ? ONE_Q17 : 22'd0};
      end

      // round U to Q15 as its conjugate, one row in each revolution
      if (go && kind == ROUND && step < 3'd4 && row == 2'(i)) begin
        ring_next[i][7] = {12'd0, q_im, q_re};
      end

      // Write back the engine results 15 cycles after the issue, into the slot that reaches the head next.
      if (written == WRITE_PHASE && write_i == 2'(i)) begin
        ring_next[i][0] = {rotated_v, rotated_u};
      end
      if (written == WRITE_RE && write_j == 2'(i)) begin
        ring_next[i][0][21:0] = rotated_u;
      end
      if (written == WRITE_RE && write_i == 2'(i)) begin
        ring_next[i][0][21:0] = rotated_v;
      end
      if (written == WRITE_IM && write_j == 2'(i)) begin
        ring_next[i][0][43:22] = rotated_u;
      end
      if (written == WRITE_IM && write_i == 2'(i)) begin
        ring_next[i][0][43:22] = rotated_v;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring <= ring_next;
  end

  // read the result at phase 0, when position s holds slot s
  always_comb begin
    logic [21:0] diagonal;

    for (int k = 0; k < 4; k++) begin
      diagonal = ring[k][k][21:0];
      result_r[20*k +: 20] = (diagonal[21] | diagonal[20]) ? 20'hfffff : diagonal[19:0];
      for (int p = 0; p < 4; p++) begin
        result_q[128*k + 32*p +: 32] = ring[k][4+p][31:0];
      end
    end
  end

  // Follow the step order of the specification, with the phase steps of a column reordered, which
  // touches no word twice. The phase step of the pivot row comes two entries before the first Givens
  // step, so that each pivot is back at the engine 16 cycles after it was written. A wait leaves one
  // revolution for a word that the next entry reads to come back from the engine.
  function automatic step_t decode(input logic [4:0] number);
    step_t result;

    result.kind   = WAIT;
    result.column = 3'd0;
    result.row    = 2'd0;
    case (number)
      5'd0:  begin result.kind = LOAD;      result.column = 3'd0; end
      5'd1:  begin result.kind = PHASE;     result.column = 3'd0; result.row = 2'd1; end
      5'd2:  begin result.kind = PHASE;     result.column = 3'd0; result.row = 2'd2; end
      5'd3:  begin result.kind = PHASE;     result.column = 3'd0; result.row = 2'd0; end
      5'd4:  begin result.kind = PHASE;     result.column = 3'd0; result.row = 2'd3; end
      5'd5:  begin result.kind = GIVENS_RE; result.column = 3'd0; result.row = 2'd1; end
      5'd6:  begin result.kind = GIVENS_IM; result.column = 3'd0; result.row = 2'd1; end
      5'd7:  begin result.kind = GIVENS_RE; result.column = 3'd0; result.row = 2'd2; end
      5'd8:  begin result.kind = GIVENS_IM; result.column = 3'd0; result.row = 2'd2; end
      5'd9:  begin result.kind = GIVENS_RE; result.column = 3'd0; result.row = 2'd3; end
      5'd10: begin result.kind = GIVENS_IM; result.column = 3'd0; result.row = 2'd3; end
      5'd11: begin result.kind = PHASE;     result.column = 3'd1; result.row = 2'd2; end
      5'd12: begin result.kind = PHASE;     result.column = 3'd1; result.row = 2'd1; end
      5'd13: begin result.kind = PHASE;     result.column = 3'd1; result.row = 2'd3; end
      5'd14: begin result.kind = GIVENS_RE; result.column = 3'd1; result.row = 2'd2; end
      5'd15: begin result.kind = GIVENS_IM; result.column = 3'd1; result.row = 2'd2; end
      5'd16: begin result.kind = GIVENS_RE; result.column = 3'd1; result.row = 2'd3; end
      5'd17: begin result.kind = GIVENS_IM; result.column = 3'd1; result.row = 2'd3; end
      5'd18: begin result.kind = WAIT;      result.column = 3'd2; end
      5'd19: begin result.kind = PHASE;     result.column = 3'd2; result.row = 2'd3; end
      5'd20: begin result.kind = PHASE;     result.column = 3'd2; result.row = 2'd2; end
      5'd21: begin result.kind = WAIT;      result.column = 3'd2; end
      5'd22: begin result.kind = GIVENS_RE; result.column = 3'd2; result.row = 2'd3; end
      5'd23: begin result.kind = GIVENS_IM; result.column = 3'd2; result.row = 2'd3; end
      5'd24: begin result.kind = WAIT;      result.column = 3'd2; end
      5'd25: begin result.kind = PHASE;     result.column = 3'd3; result.row = 2'd3; end
      5'd26: begin result.kind = WAIT;      result.column = 3'd3; end
      5'd27: begin result.kind = ROUND;     result.column = 3'd4; result.row = 2'd0; end
      5'd28: begin result.kind = ROUND;     result.column = 3'd4; result.row = 2'd1; end
      5'd29: begin result.kind = ROUND;     result.column = 3'd4; result.row = 2'd2; end
      5'd30: begin result.kind = ROUND;     result.column = 3'd4; result.row = 2'd3; end
      default: begin result.kind = CAPTURE; result.column = 3'd0; end
    endcase
    return result;
  endfunction


  // P = sat18((sum + 2^14) >>> 15), the half already added with the first term
  function automatic logic [17:0] round_product(input logic [19:0] shifted);
    if (shifted[19:17] == 3'b000 || shifted[19:17] == 3'b111) begin
      return shifted[17:0];
    end
    return shifted[19] ? 18'h20000 : 18'h1ffff;
  endfunction

  // sat16((u + 2) >>> 2), of -u when negated
  function automatic logic [15:0] round_q15(input logic [21:0] value, input logic negated);
    logic signed [22:0] operand;
    logic signed [22:0] sum;
    logic signed [20:0] shifted;
    operand = 23'($signed(value));
    if (negated) begin
      sum = ~operand + 23'sd3;
    end else begin
      sum = operand + 23'sd2;
    end
    shifted = 21'(sum >>> 2);
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

`ifndef SYNTHESIS
  // QR time and the pivot loop
  int unsigned qr_cycles;
  int unsigned pivot_age;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      qr_cycles <= 0;
    end else if (running) begin
      qr_cycles <= qr_cycles + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_age <= 0;
    end else if (issue_vector && (kind == GIVENS_RE || (kind == PHASE && row == column[1:0]))) begin
      pivot_age <= 1;
    end else if (pivot_age != 0) begin
      pivot_age <= pivot_age + 1;
    end
  end

  // Each pivot comes back to the engine input 16 cycles after the vectoring that wrote it,
  // because the next Givens step starts two ring revolutions later.
  assert property (@(posedge clk) disable iff (rst) issue_vector && kind == GIVENS_RE |-> pivot_age <= 19)
    else $error("psu_qr: pivot returned %0d cycles after its vectoring", pivot_age);

  assert property (@(posedge clk) disable iff (rst) done |-> qr_cycles < 384)
    else $error("psu_qr: QR took %0d cycles", qr_cycles);

  assert property (@(posedge clk) disable iff (rst) start |-> !running)
    else $error("psu_qr: QR started while the previous one runs");
`endif

endmodule
