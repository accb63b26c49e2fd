// Rank and SRS resource selector

module psu_sel #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // sounding contexts
  input  logic                    ctx_push,
  input  logic [1:0]              ctx_tag,
  input  logic [4:0]              ctx_ue,
  input  logic [31:0]             ctx_noise,
  input  logic                    ctx_identity,
  input  logic                    ctx_error,
  output logic                    rec_space,

  // lane results
  input  logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_take,
  input  logic [LANES-1:0]        lane_idle,
  input  logic [LANES-1:0][5:0]   lane_index,
  input  logic [LANES-1:0][1:0]   lane_tag,
  input  logic [LANES-1:0][5:0]   lane_shift,
  input  logic [LANES-1:0][79:0]  lane_r,
  input  logic [LANES-1:0][511:0] lane_q,

  // basis write-back
  output logic                    wb_valid,
  input  logic                    wb_ready,
  output logic [4:0]              wb_ue,
  output logic [3:0]              wb_anchor,
  output logic [511:0]            wb_q,

  // result stream
  output logic                    res_tvalid,
  input  logic                    res_accept,
  output logic [63:0]             res_tdata,
  output logic                    res_tlast
);

  localparam int RECORDS     = 4;
  localparam int RECORD_BITS = $clog2(RECORDS);
  localparam int LANE_BITS   = $clog2(LANES);

  // Group schedule, in steps after the take
  // The multiplier works in rounds of three steps: the two squares of entry n, then
  // the energy product of entry n - 1. The last product issues at step 50 and
  // reaches its accumulator four steps later, so a group holds the working
  // registers for 55 steps.
  localparam int ROUND_LAST = 16;
  localparam int LOG_FIRST  = 2;
  localparam int LOG_LAST   = 15;
  localparam int STEP_LAST  = 54;

  localparam logic [1:0] SQUARE_I = 2'd0;
  localparam logic [1:0] SQUARE_Q = 2'd1;
  localparam logic [1:0] PRODUCT  = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    RANK,
    ENERGY,
    SETTLE,
    MASK
  } state_t;

  state_t     state;
  logic [5:0] step;
  logic [4:0] round;
  logic [1:0] phase;
  logic [1:0] sum_port;
  logic [1:0] sum_layer;

  // Context and record store
  logic [4:0]  entry_ue       [RECORDS];
  logic [1:0]  entry_tag      [RECORDS];
  logic [31:0] entry_noise    [RECORDS];
  logic        entry_identity [RECORDS];
  logic        entry_error    [RECORDS];
  logic [2:0]  entry_rank     [RECORDS];
  logic [3:0]  entry_mask     [RECORDS];
  logic [23:0] entry_capacity [RECORDS][4];

  logic [RECORDS-1:0]     entry_pending;
  logic [RECORDS-1:0]     entry_done;
  logic [RECORD_BITS-1:0] push_pointer;
  logic [RECORD_BITS-1:0] process_pointer;
  logic [RECORD_BITS-1:0] out_pointer;
  logic [RECORD_BITS:0]   reserved;

  logic record_finish;
  logic record_release;

  assign rec_space = reserved != (RECORD_BITS + 1)'(RECORDS);

  // Store pushed contexts
  // A zero noise variance is stored as 1, which is how it is read.
  always_ff @(posedge clk) begin
    if (ctx_push) begin
      entry_ue[push_pointer] <= ctx_ue;
      entry_tag[push_pointer] <= ctx_tag;
      entry_noise[push_pointer] <= ctx_noise == 32'd0 ? 32'd1 : ctx_noise;
      entry_identity[push_pointer] <= ctx_identity;
      entry_error[push_pointer] <= ctx_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
    end else if (ctx_push) begin
      push_pointer <= push_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (ctx_push && !record_release) begin
      reserved <= reserved + 1'b1;
    end else if (!ctx_push && record_release) begin
      reserved <= reserved - 1'b1;
    end
  end

  // Select the current context
  logic        current_valid;
  logic        current_error;
  logic [4:0]  current_ue;
  logic [1:0]  current_tag;
  logic [31:0] current_noise;

  assign current_valid = entry_pending[process_pointer];
  assign current_error = entry_error[process_pointer];
  assign current_ue = entry_ue[process_pointer];
  assign current_tag = entry_tag[process_pointer];
  assign current_noise = entry_noise[process_pointer];

  // Take lane results in turn
  logic [LANE_BITS-1:0] lane_pointer;
  logic                 head_valid;
  logic                 head_idle;
  logic                 skip_idle;
  logic                 take_group;
  logic                 finish_error;
  logic                 wb_pending;
  logic                 group_end;
  logic                 context_ready;

  // Register whether the current context can take groups
  // It is held low in the cycle after a record completes, while the flag still
  // describes the context that was just finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      context_ready <= 1'b0;
    end else begin
      context_ready <= current_valid & ~current_error & ~record_finish;
    end
  end

  assign head_valid = lane_valid[lane_pointer];
  assign head_idle = lane_idle[lane_pointer];
  assign skip_idle = head_valid & head_idle;
  assign take_group = head_valid & ~head_idle & state == IDLE & context_ready;
  assign finish_error = state == IDLE & current_valid & current_error;
  assign lane_take = skip_idle | take_group ? LANES'(1) << lane_pointer : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
    end else if (skip_idle || take_group) begin
      if (lane_pointer == LANE_BITS'(LANES - 1)) begin
        lane_pointer <= '0;
      end else begin
        lane_pointer <= lane_pointer + 1'b1;
      end
    end
  end

  // Copy the group into working registers
  logic [3:0]   work_anchor;
  logic [5:0]   work_amount;
  logic [19:0]  work_r [4];
  logic [511:0] work_q;
  logic         work_last;

  always_ff @(posedge clk) begin
    if (take_group) begin
      work_anchor <= lane_index[lane_pointer][5:2];
      work_amount <= lane_shift[lane_pointer] + 6'd14;
      work_last <= lane_index[lane_pointer] == 6'd63;
      work_q <= lane_q[lane_pointer];
      for (int k = 0; k < 4; k++) begin
        work_r[k] <= lane_r[lane_pointer][20*k +: 20];
      end
    end
  end

  // Offer every fourth group as the new anchor
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_pending <= 1'b0;
    end else if (take_group) begin
      wb_pending <= lane_index[lane_pointer][1:0] == 2'd0;
    end else if (wb_ready) begin
      wb_pending <= 1'b0;
    end
  end

  assign wb_valid = wb_pending;
  assign wb_ue = current_ue;
  assign wb_anchor = work_anchor;
  assign wb_q = work_q;

  // Sequence the group and the finishing steps
  assign group_end = state == RUN & step == 6'(STEP_LAST) & (~wb_pending | wb_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (take_group) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (group_end) begin
            state <= work_last ? RANK : IDLE;
          end
        end
        RANK: begin
          state <= ENERGY;
        end
        ENERGY: begin
          if (sum_port == 2'd3 && sum_layer == 2'd3) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= MASK;
        end
        MASK: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (take_group) begin
      step <= '0;
    end else if (state == RUN && step != 6'(STEP_LAST)) begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take_group) begin
      round <= '0;
      phase <= '0;
    end else if (state == RUN && step != 6'(STEP_LAST) && phase == 2'd2) begin
      round <= round + 1'b1;
      phase <= '0;
    end else if (state == RUN && step != 6'(STEP_LAST)) begin
      phase <= phase + 1'b1;
    end
  end

  // Sort the layers
  // Step 0 compares the eigenvalues and step 1 counts, for each layer, the layers
  // ahead of it (larger, or equal with a lower index).
  logic [3:0] ahead [4];
  logic [1:0] sort_position [4];
  logic [1:0] sort_order    [4];
  logic [1:0] layer_position [4];
  logic [1:0] layer_order    [4];

  always_ff @(posedge clk) begin
    if (state == RUN && step == 6'd0) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          ahead[k][j] <= j < k ? work_r[j] >= work_r[k] : work_r[j] > work_r[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sort_position[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (ahead[k][j]) begin
          sort_position[k] = sort_position[k] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sort_order[i] = '0;
      for (int k = 0; k < 4; k++) begin
        if (sort_position[k] == 2'(i)) begin
          sort_order[i] = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && step == 6'd1) begin
      layer_position <= sort_position;
      layer_order <= sort_order;
    end
  end

  // Issue the logarithms
  // Each rank's noise term goes ahead of its layer terms, so that its logarithm
  // is in place when the first of them is accumulated.
  logic       log_issue;
  logic [3:0] log_slot;
  logic [1:0] log_rank;
  logic       log_term;
  logic [1:0] log_layer;

  assign log_issue = state == RUN & step >= 6'(LOG_FIRST) & step <= 6'(LOG_LAST);
  assign log_slot = 4'(step - 6'(LOG_FIRST));

  always_comb begin
    log_rank = 2'd0;
    log_term = 1'b1;
    log_layer = 2'd0;
    unique case (log_slot)
      4'd0: begin
        log_term = 1'b0;
      end
      4'd1: begin
        log_layer = 2'd0;
      end
      4'd2: begin
        log_rank = 2'd1;
        log_term = 1'b0;
      end
      4'd3: begin
        log_rank = 2'd1;
        log_layer = 2'd0;
      end
      4'd4: begin
        log_rank = 2'd1;
        log_layer = 2'd1;
      end
      4'd5: begin
        log_rank = 2'd2;
        log_term = 1'b0;
      end
      4'd6: begin
        log_rank = 2'd2;
        log_layer = 2'd0;
      end
      4'd7: begin
        log_rank = 2'd2;
        log_layer = 2'd1;
      end
      4'd8: begin
        log_rank = 2'd2;
        log_layer = 2'd2;
      end
      4'd9: begin
        log_rank = 2'd3;
        log_term = 1'b0;
      end
      4'd10: begin
        log_rank = 2'd3;
        log_layer = 2'd0;
      end
      4'd11: begin
        log_rank = 2'd3;
        log_layer = 2'd1;
      end
      4'd12: begin
        log_rank = 2'd3;
        log_layer = 2'd2;
      end
      4'd13: begin
        log_rank = 2'd3;
        log_layer = 2'd3;
      end
      default: begin
        log_term = 1'b0;
      end
    endcase
  end

  // Register the chosen layer
  logic       pick_valid;
  logic [1:0] pick_rank;
  logic       pick_term;
  logic [1:0] pick_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= log_issue;
    end
  end

  always_ff @(posedge clk) begin
    pick_rank <= log_rank;
    pick_term <= log_term;
    pick_column <= layer_order[log_layer];
  end

  // Scale the noise and the layer's eigenvalue
  // The triple is registered from the current context. It is ready before the first
  // pick because a take comes at least one cycle after the context changes.
  logic [33:0] noise_triple;
  logic [33:0] noise_multiple;

  always_ff @(posedge clk) begin
    noise_triple <= {2'b00, current_noise} + {1'b0, current_noise, 1'b0};
  end

  always_comb begin
    unique case (pick_rank)
      2'd0: noise_multiple = {2'b00, current_noise};
      2'd1: noise_multiple = {1'b0, current_noise, 1'b0};
      2'd2: noise_multiple = noise_triple;
      default: noise_multiple = {current_noise, 2'b00};
    endcase
  end

  logic        scale_valid;
  logic [33:0] scale_noise;
  logic [55:0] scale_layer;
  logic [2:0]  scale_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_noise <= noise_multiple;
    scale_layer <= pick_term ? 56'(work_r[pick_column]) << work_amount : '0;
    scale_tag <= {pick_term, pick_rank};
  end

  // Add the two parts of X
  logic        sum_valid;
  logic [56:0] sum_value;
  logic [2:0]  sum_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_value <= 57'({scale_noise, 16'b0}) + 57'(scale_layer);
    sum_tag <= scale_tag;
  end

  // Take the logarithm
  logic        log_valid;
  logic [15:0] log_value;
  logic [2:0]  log_tag;

  psu_log2 #(
    .WIDTH     (57),
    .TAG_WIDTH (3)
  ) u_log2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_valid),
    .in_value  (sum_value),
    .in_tag    (sum_tag),
    .out_valid (log_valid),
    .out_log   (log_value),
    .out_tag   (log_tag)
  );

  // Accumulate capacity net of the noise term
  // Every layer term is at least its noise term, so the sums never go negative.
  logic [15:0] log_noise [4];
  logic [23:0] capacity  [4];
  logic [1:0]  log_tag_rank;

  assign log_tag_rank = log_tag[1:0];

  always_ff @(posedge clk) begin
    if (log_valid && !log_tag[2]) begin
      log_noise[log_tag_rank] <= log_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == MASK) begin
      for (int n = 0; n < 4; n++) begin
        capacity[n] <= '0;
      end
    end else if (log_valid && log_tag[2]) begin
      capacity[log_tag_rank] <= capacity[log_tag_rank] + 24'(log_value) - 24'(log_noise[log_tag_rank]);
    end
  end

  // Issue the squares and the energy products
  logic        multiply_issue;
  logic [19:0] multiply_a;
  logic [16:0] multiply_b;
  logic [5:0]  multiply_tag;
  logic [3:0]  square_entry;
  logic [15:0] square_part;
  logic [15:0] square_magnitude;
  logic [3:0]  product_entry;
  logic [16:0] q2;

  assign square_entry = round[3:0];
  assign square_part = phase[0] ? work_q[32*square_entry + 16 +: 16] : work_q[32*square_entry +: 16];
  assign square_magnitude = square_part[15] ? 16'(-square_part) : square_part;
  assign product_entry = 4'(round - 5'd1);

  always_comb begin
    multiply_issue = 1'b0;
    multiply_a = {4'b0, square_magnitude};
    multiply_b = {1'b0, square_magnitude};
    multiply_tag = {phase[0] ? SQUARE_Q : SQUARE_I, square_entry};
    if (state == RUN && round < 5'(ROUND_LAST) && phase != 2'd2) begin
      multiply_issue = 1'b1;
    end else if (state == RUN && round != 5'd0 && round <= 5'(ROUND_LAST) && phase == 2'd2) begin
      multiply_issue = 1'b1;
      multiply_a = work_r[product_entry[3:2]];
      multiply_b = q2;
      multiply_tag = {PRODUCT, product_entry};
    end
  end

  logic        product_valid;
  logic [36:0] product;
  logic [5:0]  product_tag;
  logic [1:0]  product_kind;
  logic [3:0]  product_index;

  psu_umul #(
    .A_WIDTH   (20),
    .B_WIDTH   (17),
    .TAG_WIDTH (6)
  ) u_umul (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (multiply_issue),
    .in_a        (multiply_a),
    .in_b        (multiply_b),
    .in_tag      (multiply_tag),
    .out_valid   (product_valid),
    .out_product (product),
    .out_tag     (product_tag)
  );

  assign product_kind = product_tag[5:4];
  assign product_index = product_tag[3:0];

  // Form q2 from the two squares of an entry
  // Each q2 is used by the product issued in the step after it is written.
  logic [30:0] square_hold;
  logic [16:0] square_sum;

  assign square_sum = 17'((32'(square_hold) + 32'(product[30:0])) >> 15);

  always_ff @(posedge clk) begin
    if (product_valid && product_kind == SQUARE_I) begin
      square_hold <= product[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_kind == SQUARE_Q) begin
      q2 <= square_sum;
    end
  end

  // Scale the energy term by the group exponent
  // The accumulator is decoded here as well, so that the accumulate step is only a
  // one-hot select and an add. In the ENERGY state the same registers carry a
  // chosen layer's sum to its port's layer 0, one cycle ahead of the add.
  logic        term_valid;
  logic [49:0] term;
  logic [15:0] term_select;
  logic [42:0] term_scaled;
  logic [1:0]  product_port;
  logic [1:0]  product_layer;
  logic [1:0]  chosen_rank;
  logic [49:0] energy [16];

  assign term_scaled = 43'((73'(product) << work_amount) >> 30);
  assign product_port = product_index[1:0];
  assign product_layer = layer_position[product_index[3:2]];

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= state == ENERGY || product_valid && product_kind == PRODUCT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ENERGY) begin
      term <= sum_layer <= chosen_rank ? energy[{sum_port, sum_layer}] : '0;
      term_select <= 16'(1) << {sum_port, 2'd0};
    end else begin
      term <= 50'(term_scaled);
      term_select <= 16'(1) << {product_port, product_layer};
    end
  end

  // Accumulate port energy per sorted layer
  // One adder serves all sixteen sums, because terms come at most every third
  // cycle. Accumulator 4p + i holds port p and layer i. Layer 0 collects the
  // chosen layers at the end, one port and layer a cycle, so it carries two more bits.
  logic [15:0] energy_select;
  logic [49:0] energy_addend;
  logic [49:0] energy_current;
  logic [49:0] energy_sum;

  assign energy_select = term_valid ? term_select : '0;
  assign energy_addend = term;

  always_comb begin
    energy_current = '0;
    for (int index = 0; index < 16; index++) begin
      energy_current = energy_current | (energy_select[index] ? energy[index] : '0);
    end
  end

  assign energy_sum = energy_current + energy_addend;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (rst || state == MASK) begin
        energy[index] <= '0;
      end else if (energy_select[index] && index % 4 == 0) begin
        energy[index] <= energy_sum;
      end else if (energy_select[index]) begin
        energy[index] <= {2'b00, energy_sum[47:0]};
      end
    end
  end

  // Choose the rank
  // A later rank wins only with a strictly larger capacity.
  logic [1:0] best_rank;

  always_comb begin
    best_rank = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (capacity[n] > capacity[best_rank]) begin
        best_rank = 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == RANK) begin
      chosen_rank <= best_rank;
    end
  end

  // Step through the chosen layers of each port
  always_ff @(posedge clk) begin
    if (state != ENERGY) begin
      sum_port <= 2'd0;
      sum_layer <= 2'd1;
    end else if (sum_layer == 2'd3) begin
      sum_port <= sum_port + 1'b1;
      sum_layer <= 2'd1;
    end else begin
      sum_layer <= sum_layer + 1'b1;
    end
  end

  // Pick the strongest ports
  // A port's position counts the ports ahead of it, stronger or equal with a lower index.
  logic [1:0] port_position [4];
  logic [3:0] port_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_position[p] = '0;
      for (int q = 0; q < 4; q++) begin
        if (q < p && energy[4*q] >= energy[4*p]) begin
          port_position[p] = port_position[p] + 1'b1;
        end
        if (q > p && energy[4*q] > energy[4*p]) begin
          port_position[p] = port_position[p] + 1'b1;
        end
      end
      port_mask[p] = port_position[p] <= chosen_rank;
    end
  end

  // Complete the record
  assign record_finish = state == MASK | finish_error;

  always_ff @(posedge clk) begin
    if (state == MASK) begin
      entry_rank[process_pointer] <= {1'b0, chosen_rank} + 3'd1;
      entry_mask[process_pointer] <= port_mask;
      for (int n = 0; n < 4; n++) begin
        entry_capacity[process_pointer][n] <= capacity[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      process_pointer <= '0;
    end else if (record_finish) begin
      process_pointer <= process_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending <= '0;
    end else begin
      if (ctx_push) begin
        entry_pending[push_pointer] <= 1'b1;
      end
      if (record_finish) begin
        entry_pending[process_pointer] <= 1'b0;
      end
    end
  end

  // Send the records
  logic [1:0]  beat;
  logic        out_load;
  logic [63:0] beat_data;
  logic        out_error;

  assign out_error = entry_error[out_pointer];
  assign out_load = entry_done[out_pointer] & (~res_tvalid | res_accept);
  assign record_release = out_load & beat == 2'd2;

  // A malformed sounding's record carries only its UE and the error flag
  always_comb begin
    beat_data = '0;
    if (out_error) begin
      if (beat == 2'd0) begin
        beat_data[4:0] = entry_ue[out_pointer];
        beat_data[16] = 1'b1;
      end
    end else begin
      unique case (beat)
        2'd0: begin
          beat_data[4:0] = entry_ue[out_pointer];
          beat_data[10:8] = entry_rank[out_pointer];
          beat_data[15:12] = entry_mask[out_pointer];
          beat_data[17] = entry_identity[out_pointer];
        end
        2'd1: begin
          beat_data[23:0] = entry_capacity[out_pointer][0];
          beat_data[55:32] = entry_capacity[out_pointer][1];
        end
        default: begin
          beat_data[23:0] = entry_capacity[out_pointer][2];
          beat_data[55:32] = entry_capacity[out_pointer][3];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_done <= '0;
    end else begin
      if (record_finish) begin
        entry_done[process_pointer] <= 1'b1;
      end
      if (record_release) begin
        entry_done[out_pointer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_pointer <= '0;
      beat <= '0;
    end else if (out_load) begin
      if (beat == 2'd2) begin
        out_pointer <= out_pointer + 1'b1;
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // Register the stream outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      res_tlast <= 1'b0;
    end else if (out_load) begin
      res_tvalid <= 1'b1;
      res_tdata <= beat_data;
      res_tlast <= beat == 2'd2;
    end else if (res_accept) begin
      res_tvalid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check groups against the current context
  logic [5:0] expected_index;

  always_ff @(posedge clk) begin
    if (rst || record_finish) begin
      expected_index <= '0;
    end else if (take_group) begin
      expected_index <= expected_index + 1'b1;
    end
  end

  tag_matches_context : assert property (@(posedge clk) disable iff (rst)
    take_group |-> lane_tag[lane_pointer] == current_tag)
    else $error("psu_sel: group tag %0d does not match context tag %0d", lane_tag[lane_pointer], current_tag);

  index_in_order : assert property (@(posedge clk) disable iff (rst)
    take_group |-> lane_index[lane_pointer] == expected_index)
    else $error("psu_sel: group %0d taken where %0d was due", lane_index[lane_pointer], expected_index);

  push_has_room : assert property (@(posedge clk) disable iff (rst)
    ctx_push |-> rec_space)
    else $error("psu_sel: context pushed without record space");

  pipelines_drained : assert property (@(posedge clk) disable iff (rst)
    state == RANK |-> !pick_valid && !scale_valid && !sum_valid && !log_valid && !product_valid && !term_valid)
    else $error("psu_sel: group arithmetic still in flight at the rank choice");
`endif

endmodule
