// Write-back phase alignment

module psu_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [4:0]   wb_ue,
  input  logic [3:0]   wb_anchor,
  input  logic [511:0] wb_q,
  output logic         write_request,
  input  logic         write_grant,
  output logic [4:0]   write_ue,
  output logic [3:0]   write_anchor,
  output logic [511:0] write_q
);

  localparam logic [16:0] CORDIC_SCALE = 17'd39797;
  localparam int DOT_TERMS   = 16;
  localparam int MUL_LATENCY = 3;
  localparam int COMP_TERMS  = 8;
  localparam int STEPS       = 16;

  typedef enum logic [2:0] {
    IDLE,
    DOT,
    FLIP,
    ROTATE,
    COMPENSATE,
    WRITE
  } state_t;

  state_t      state;
  logic [1:0]  column;
  logic [4:0]  step;
  logic [4:0]  ue;
  logic [3:0]  anchor;
  logic [511:0] matrix;
  logic [511:0] previous;

  assign wb_ready      = (state == IDLE);
  assign write_request = (state == WRITE);
  assign write_ue      = ue;
  assign write_anchor  = anchor;
  assign write_q       = matrix;

  // Entries of the column in work
  logic signed [15:0] q_re [4];
  logic signed [15:0] q_im [4];
  logic signed [15:0] v_re [4];
  logic signed [15:0] v_im [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      q_re[p] = matrix[128*column+32*p+:16];
      q_im[p] = matrix[128*column+32*p+16+:16];
      v_re[p] = previous[128*column+32*p+:16];
      v_im[p] = previous[128*column+32*p+16+:16];
    end
  end

  // Choose the multiplier operands
  // Dot term 4p+j takes VI*QI and VQ*QQ into the real sum and VI*QQ and -VQ*QI into the
  // imaginary one. Compensation term 2p+h scales component h of entry p.
  logic signed [21:0] rotate_u [4];
  logic signed [21:0] rotate_v [4];
  logic               operand_valid;
  logic signed [21:0] operand_a;
  logic signed [16:0] operand_b;
  logic [4:0]         operand_tag;

  always_comb begin
    operand_valid = 1'b0;
    operand_a     = '0;
    operand_b     = '0;
    operand_tag   = '0;
    if (state == DOT && step < 5'(DOT_TERMS)) begin
      operand_valid = 1'b1;
      case (step[1:0])
        2'd0: begin
          operand_a = 22'(v_re[step[3:2]]);
          operand_b = 17'(q_re[step[3:2]]);
        end
        2'd1: begin
          operand_a = 22'(v_im[step[3:2]]);
          operand_b = 17'(q_im[step[3:2]]);
        end
        2'd2: begin
          operand_a = 22'(v_re[step[3:2]]);
          operand_b = 17'(q_im[step[3:2]]);
        end
        default: begin
          operand_a = 22'(v_im[step[3:2]]);
          operand_b = 17'(q_re[step[3:2]]);
        end
      endcase
      operand_tag = {1'b0, step[1:0] == 2'd3, step[1], 2'b00};
    end else if (state == COMPENSATE && step < 5'(COMP_TERMS)) begin
      operand_valid = 1'b1;
      operand_a     = step[0] ? rotate_v[step[2:1]] : rotate_u[step[2:1]];
      operand_b     = $signed(CORDIC_SCALE);
      operand_tag   = {1'b1, 1'b0, step[0], step[2:1]};
    end
  end

  // Multiplier, split on the second operand to keep each stage short
  logic [2:0]         mul_valid;
  logic [4:0]         mul_tag [3];
  logic signed [21:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [31:0] partial_low;
  logic signed [29:0] partial_high;
  logic signed [38:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= '0;
    end else begin
      mul_valid <= {mul_valid[1:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    mul_tag[0]   <= operand_tag;
    mul_tag[1]   <= mul_tag[0];
    mul_tag[2]   <= mul_tag[1];
    mul_a        <= operand_a;
    mul_b        <= operand_b;
    partial_low  <= mul_a * $signed({1'b0, mul_b[8:0]});
    partial_high <= mul_a * $signed(mul_b[16:9]);
    product      <= (39'(partial_high) <<< 9) + 39'(partial_low);
  end

  // Accumulate the inner product
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic               dot_product;
  logic               dot_imaginary;
  logic               dot_negate;

  assign dot_product   = mul_valid[2] & ~mul_tag[2][4];
  assign dot_negate    = mul_tag[2][3];
  assign dot_imaginary = mul_tag[2][2];

  always_ff @(posedge clk) begin
    if (state != DOT) begin
      sum_re <= sum_re;
      sum_im <= sum_im;
      if (state == IDLE || state == FLIP) begin
        sum_re <= '0;
        sum_im <= '0;
      end
    end else if (dot_product && !dot_imaginary) begin
      sum_re <= sum_re + 36'(product);
    end else if (dot_product && dot_negate) begin
      sum_im <= sum_im - 36'(product);
    end else if (dot_product) begin
      sum_im <= sum_im + 36'(product);
    end
  end

  // Vectoring and replay, one step per cycle
  // The four entries of the column follow the vectoring pair in lockstep, so every replay
  // takes its direction in the cycle that decides it.
  logic signed [21:0] vector_x;
  logic signed [21:0] vector_y;
  logic signed [21:0] dot_re;
  logic signed [21:0] dot_im;
  logic               dot_zero;
  logic               flip;
  logic               direction;
  logic [3:0]         shift;

  assign dot_re    = 22'(sum_re >>> 15);
  assign dot_im    = 22'(sum_im >>> 15);
  assign dot_zero  = (dot_re == '0) & (dot_im == '0);
  assign flip      = dot_re[21];
  assign direction = ~vector_y[21];
  assign shift     = step[3:0];

  always_ff @(posedge clk) begin
    if (state == FLIP) begin
      vector_x <= flip ? -dot_re : dot_re;
      vector_y <= flip ? -dot_im : dot_im;
    end else if (state == ROTATE && direction) begin
      vector_x <= vector_x + (vector_y >>> shift);
      vector_y <= vector_y - (vector_x >>> shift);
    end else if (state == ROTATE) begin
      vector_x <= vector_x - (vector_y >>> shift);
      vector_y <= vector_y + (vector_x >>> shift);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_entry
    logic signed [21:0] start_u;
    logic signed [21:0] start_v;

    assign start_u = 22'(q_re[p]) <<< 2;
    assign start_v = 22'(q_im[p]) <<< 2;

    always_ff @(posedge clk) begin
      if (state == FLIP) begin
        rotate_u[p] <= flip ? -start_u : start_u;
        rotate_v[p] <= flip ? -start_v : start_v;
      end else if (state == ROTATE && direction) begin
        rotate_u[p] <= rotate_u[p] + (rotate_v[p] >>> shift);
        rotate_v[p] <= rotate_v[p] - (rotate_u[p] >>> shift);
      end else if (state == ROTATE) begin
        rotate_u[p] <= rotate_u[p] - (rotate_v[p] >>> shift);
        rotate_v[p] <= rotate_v[p] + (rotate_u[p] >>> shift);
      end
    end
  end

  // Compensate and round to Q15
  logic signed [22:0] compensated;
  logic signed [20:0] rounded;
  logic signed [15:0] saturated;
  logic               comp_product;
  logic [1:0]         comp_entry;
  logic               comp_part;

  assign comp_product = mul_valid[2] & mul_tag[2][4];
  assign comp_part    = mul_tag[2][2];
  assign comp_entry   = mul_tag[2][1:0];
  assign compensated  = 23'((product + 39'sd32768) >>> 16);
  assign rounded      = 21'((compensated + 23'sd2) >>> 2);

  always_comb begin
    if (rounded > 21'sd32767) begin
      saturated = 16'sd32767;
    end else if (rounded < -21'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = 16'(rounded);
    end
  end

  // Hold the anchor
  // Write the compensated component through a decoded slot, not a variable part-select.
  // Yosys writes that part-select back out as a select from a negative offset, which Verilator
  // reads as zero, so the mutant runs would store zeros.
  logic [4:0] comp_slot;

  assign comp_slot = {column, comp_entry, comp_part};

  always_ff @(posedge clk) begin
    if (state == IDLE && wb_valid) begin
      matrix <= wb_q;
      ue     <= wb_ue;
      anchor <= wb_anchor;
    end else if (comp_product) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (comp_slot == 5'(slot)) begin
          matrix[16*slot+:16] <= saturated;
        end
      end
    end
  end

  // Keep the anchor as written for the next alignment
  always_ff @(posedge clk) begin
    if (state == WRITE && write_grant) begin
      previous <= matrix;
    end
  end

  // Sequence the columns
  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= IDLE;
      column <= '0;
      step   <= '0;
    end else begin
      case (state)
        IDLE: begin
          column <= '0;
          step   <= '0;
          if (wb_valid) begin
            state <= (wb_anchor == '0) ? WRITE : DOT;
          end
        end
        DOT: begin
          step <= step + 5'd1;
          if (step == 5'(DOT_TERMS + MUL_LATENCY)) begin
            state <= FLIP;
          end
        end
        FLIP: begin
          step <= '0;
          if (!dot_zero) begin
            state <= ROTATE;
          end else if (column == 2'd3) begin
            state <= WRITE;
          end else begin
            column <= column + 2'd1;
            state  <= DOT;
          end
        end
        ROTATE: begin
          step <= step + 5'd1;
          if (step == 5'(STEPS - 1)) begin
            step  <= '0;
            state <= COMPENSATE;
          end
        end
        COMPENSATE: begin
          step <= step + 5'd1;
          if (step == 5'(COMP_TERMS + MUL_LATENCY - 1)) begin
            step <= '0;
            if (column == 2'd3) begin
              state <= WRITE;
            end else begin
              column <= column + 2'd1;
              state  <= DOT;
            end
          end
        end
        default: begin
          if (write_grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
