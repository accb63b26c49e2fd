// Lane: Gram, interpolation, product and QR of one group

module psu_lane (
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

  localparam int LANDING = 4;
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] DIAGONAL = 2'd1;
  localparam logic [1:0] OFF_DIAGONAL = 2'd2;
  localparam logic [1:0] PRODUCT = 2'd3;

  // schedule
  logic         active;
  logic [8:0]   cycle;
  logic [4:0]   beam;
  logic [3:0]   beam_slot;
  logic         group_idle;
  logic [5:0]   group_index;
  logic [1:0]   group_tag;
  logic [1:0]   group_frac;

  // operands
  logic [127:0] beam_word;
  logic [511:0] anchor_low;
  logic [511:0] anchor_high;
  logic [3:0]   ahead_one;
  logic [5:0]   ahead_three;
  logic [1:0]   basis_row;
  logic [3:0]   basis_pick;
  logic [31:0]  basis_low;
  logic [31:0]  basis_high;
  logic [31:0]  basis_blend;
  logic [31:0]  basis_entry;

  // Gram sums, above the diagonal replaced in place by the normalized Gn
  logic signed [39:0] diagonal [4];
  logic signed [39:0] off_re [6];
  logic signed [39:0] off_im [6];
  logic [5:0]         shift_amount;
  logic               normalizing;
  logic signed [39:0] off_sum_re;
  logic signed [39:0] off_sum_im;

  // MAC issue and landing
  logic               issue_valid;
  logic [1:0]         issue_kind;
  logic [1:0]         issue_code;
  logic               issue_first;
  logic [1:0]         issue_row;
  logic               issue_last;
  logic [31:0]        operand_a;
  logic [31:0]        operand_b;
  logic               conjugate;
  logic [1:0]         land_code [LANDING];
  logic               land_first [LANDING];
  logic [1:0]         land_row [LANDING];
  logic               land_last [LANDING];
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               landing_first;
  logic [1:0]         landing_code;

  // QR and result
  logic               qr_done;
  logic [79:0]        qr_r;
  logic [511:0]       qr_q;
  logic               qr_idle;
  logic [5:0]         qr_index;
  logic [1:0]         qr_tag;

  // count the 384 cycles of a group
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle  <= 9'd0;
    end else if (grp_start) begin
      active <= 1'b1;
      cycle  <= 9'd0;
    end else if (active) begin
      active <= cycle != 9'd383;
      cycle  <= cycle + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_start || beam_slot == 4'd9) begin
      beam_slot <= 4'd0;
    end else begin
      beam_slot <= beam_slot + 4'd1;
    end
    if (grp_start) begin
      beam <= 5'd0;
    end else if (beam_slot == 4'd9) begin
      beam <= beam + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_start) begin
      group_idle  <= grp_idle;
      group_index <= grp_index;
      group_tag   <= grp_tag;
      group_frac  <= grp_frac;
    end
  end

  // capture the beam word and the anchors
  always_ff @(posedge clk) begin
    if (ch_word_load) begin
      beam_word <= ch_word;
    end
    if (anc_load_lo) begin
      anchor_low <= anc_data;
    end
    if (anc_load_hi) begin
      anchor_high <= anc_data;
    end
  end

  // Interpolate B[j][k] in the cycle before the product reads it, with k = cycle[1:0].
  // Blending the anchors in place at the upper load would save 512 registers, but its 16
  // interpolators cost more cells than those registers.
  // The row j is decoded one cycle ahead, and the anchor word three cycles ahead, then read
  // and blended in a cycle each, so that the product's operand comes from a register. The
  // counter runs on through a group, and the anchors are settled from cycle 300, well before
  // the first read in cycle 318.
  assign ahead_one   = cycle[5:2] + 4'(cycle[1:0] == 2'd3);
  assign ahead_three = cycle[5:0] + 6'd3;

  always_ff @(posedge clk) begin
    basis_row   <= inner_row(ahead_one);
    basis_pick  <= {ahead_three[1:0], inner_row(ahead_three[5:2])};
    basis_low   <= anchor_low[32*basis_pick +: 32];
    basis_high  <= anchor_high[32*basis_pick +: 32];
    basis_entry <= basis_blend;
  end

  psu_interp u_interp (
    .low    (basis_low),
    .high   (basis_high),
    .weight (group_frac),
    .entry  (basis_blend)
  );

  // select the MAC operands
  always_comb begin
    logic [1:0] port_p;
    logic [1:0] port_q;
    logic [1:0] round;
    logic [1:0] row;
    logic [1:0] inner;
    logic [2:0] pair;

    issue_valid = active && !group_idle;
    issue_first = 1'b0;
    issue_row   = 2'd0;
    issue_last  = 1'b0;
    conjugate   = 1'b1;
    port_p      = 2'd0;
    port_q      = 2'd0;
    round       = cycle[5:4];
    row         = cycle[3:2];
    inner       = 2'd0;
    pair        = 3'd0;

    if (cycle < 9'd320) begin

      // Gram: four diagonal products, then the six above the diagonal
      issue_first = beam == 5'd0;
      case (beam_slot)
        4'd0, 4'd1, 4'd2, 4'd3: begin port_p = beam_slot[1:0]; port_q = beam_slot[1:0]; end
        4'd4:    begin port_p = 2'd0; port_q = 2'd1; end
        4'd5:    begin port_p = 2'd0; port_q = 2'd2; end
        4'd6:    begin port_p = 2'd0; port_q = 2'd3; end
        4'd7:    begin port_p = 2'd1; port_q = 2'd2; end
        4'd8:    begin port_p = 2'd1; port_q = 2'd3; end
        default: begin port_p = 2'd2; port_q = 2'd3; end
      endcase
      issue_kind = (beam_slot < 4'd4) ? DIAGONAL : OFF_DIAGONAL;
      operand_a  = beam_word[32*port_p +: 32];
      operand_b  = beam_word[32*port_q +: 32];
    end else begin

      // product: the diagonal terms of all 16 outputs, then three rounds of the others
      issue_kind  = PRODUCT;
      issue_first = round == 2'd0;
      issue_row   = row;
      issue_last  = cycle == 9'd383;
      inner       = basis_row;
      if (round == 2'd0) begin
        conjugate = 1'b0;
        operand_a = {16'd0, normalize(diagonal[row], shift_amount)};
      end else begin
        if (row < inner) begin
          pair      = pair_index(row, inner);
          conjugate = 1'b0;
        end else begin
          pair      = pair_index(inner, row);
          conjugate = 1'b1;
        end
        operand_a = {off_im[pair][15:0], off_re[pair][15:0]};
      end

      operand_b = basis_entry;
    end

    // An idle group feeds zeros, so that the multipliers hold still on stale operands.
    if (!issue_valid) begin
      operand_a = 32'd0;
      operand_b = 32'd0;
    end
    issue_code = issue_valid ? issue_kind : NONE;
  end

  psu_cmac u_cmac (
    .clk        (clk),
    .operand_a  (operand_a),
    .operand_b  (operand_b),
    .conjugate  (conjugate),
    .product_re (product_re),
    .product_im (product_im)
  );

  // carry the issue control to the landing
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LANDING; stage++) begin
        land_code[stage] <= NONE;
      end
    end else begin
      land_code[0] <= issue_code;
      for (int stage = 1; stage < LANDING; stage++) begin
        land_code[stage] <= land_code[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    land_first[0] <= issue_first;
    land_row[0]   <= issue_row;
    land_last[0]  <= issue_last;
    for (int stage = 1; stage < LANDING; stage++) begin
      land_first[stage] <= land_first[stage-1];
      land_row[stage]   <= land_row[stage-1];
      land_last[stage]  <= land_last[stage-1];
    end
  end

  assign landing_code  = land_code[LANDING-1];
  assign landing_first = land_first[LANDING-1];

  // accumulate the diagonal
  always_ff @(posedge clk) begin
    if (landing_code == DIAGONAL) begin
      for (int position = 0; position < 3; position++) begin
        diagonal[position] <= diagonal[position+1];
      end
      diagonal[3] <= (landing_first ? 40'sd0 : diagonal[0]) + 40'(product_re);
    end
  end

  // find the shift in cycle 318, from the diagonal alone
  always_ff @(posedge clk) begin
    logic [39:0] any;
    logic [5:0]  top;

    if (active && !group_idle && cycle == 9'd318) begin
      any = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];
      top = 6'd14;
      for (int position = 0; position < 40; position++) begin
        if (any[position]) begin
          top = 6'(position);
        end
      end
      shift_amount <= top;
    end
  end

  // Accumulate above the diagonal, then turn the ring once more in cycles 324 to 329 to normalize.
  // Only bits 15:0 are read after the normalization, so bits 39:16 take the sum in both cases and
  // need no multiplexer.
  assign normalizing = active && !group_idle && cycle >= 9'd324 && cycle <= 9'd329;
  assign off_sum_re  = (landing_first ? 40'sd0 : off_re[0]) + 40'(product_re);
  assign off_sum_im  = (landing_first ? 40'sd0 : off_im[0]) + 40'(product_im);

  always_ff @(posedge clk) begin
    if (landing_code == OFF_DIAGONAL || normalizing) begin
      for (int position = 0; position < 5; position++) begin
        off_re[position] <= off_re[position+1];
        off_im[position] <= off_im[position+1];
      end
      off_re[5][39:16] <= off_sum_re[39:16];
      off_im[5][39:16] <= off_sum_im[39:16];
      off_re[5][15:0]  <= normalizing ? normalize(off_re[0], shift_amount) : off_sum_re[15:0];
      off_im[5][15:0]  <= normalizing ? normalize(off_im[0], shift_amount) : off_sum_im[15:0];
    end
  end

  // Start the QR for an idle group too. It then runs its steps without data, so that the result
  // slot comes at the usual time.
  psu_qr u_qr (
    .clk              (clk),
    .rst              (rst),
    .phase_clear      (active && cycle == 9'd323),
    .quiet            (qr_idle),
    .accumulate       (landing_code == PRODUCT),
    .accumulate_first (landing_first),
    .accumulate_row   (land_row[LANDING-1]),
    .product_re       (product_re),
    .product_im       (product_im),
    .start            (land_last[LANDING-1]),
    .done             (qr_done),
    .result_r         (qr_r),
    .result_q         (qr_q)
  );

  // Hand the group's identity to the QR before the next group overwrites it.
  always_ff @(posedge clk) begin
    if (active && cycle == 9'd323) begin
      qr_idle  <= group_idle;
      qr_index <= group_index;
      qr_tag   <= group_tag;
    end
  end

  // result hold register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (qr_done) begin
      res_valid <= 1'b1;
    end else if (res_take) begin
      res_valid <= 1'b0;
    end
  end

  // The shift of a group is replaced in cycle 318 of a later group, after its QR is done. An idle
  // result leaves the data as it was.
  always_ff @(posedge clk) begin
    if (qr_done) begin
      res_idle  <= qr_idle;
      res_index <= qr_index;
      res_tag   <= qr_tag;
    end
    if (qr_done && !qr_idle) begin
      res_shift <= shift_amount - 6'd14;
      res_r     <= qr_r;
      res_q     <= qr_q;
    end
  end

  // Gn = G >>> sh, or G << -sh, taken as (G << 14) >>> (sh + 14)
  function automatic logic [15:0] normalize(input logic signed [39:0] value, input logic [5:0] amount);
    logic signed [53:0] widened;
    widened = {value, 14'd0};
    return 16'(widened >>> amount);
  endfunction

  // row j of B read in a product cycle: the diagonal term first, then the others in turn
  function automatic logic [1:0] inner_row(input logic [3:0] position);
    logic [1:0] round;
    logic [1:0] row;
    round = position[3:2];
    row   = position[1:0];
    if (round == 2'd0) begin
      return row;
    end
    if (round - 2'd1 < row) begin
      return round - 2'd1;
    end
    return round;
  endfunction

  // place of G[p][q], p < q, above the diagonal
  function automatic logic [2:0] pair_index(input logic [1:0] p, input logic [1:0] q);
    case ({p, q})
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

`ifndef SYNTHESIS
  // contract with the sequencer and the selector
  logic [8:0] cycles_since_start;
  logic       started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started            <= 1'b0;
      cycles_since_start <= 9'd0;
    end else if (grp_start) begin
      started            <= 1'b1;
      cycles_since_start <= 9'd1;
    end else if (cycles_since_start != 9'd511) begin
      cycles_since_start <= cycles_since_start + 9'd1;
    end
  end

  // The MAC is busy in every cycle of a group, so groups start at least 384 cycles apart.
  assert property (@(posedge clk) disable iff (rst) grp_start && started |-> cycles_since_start >= 9'd384)
    else $error("psu_lane: group started %0d cycles after the previous one", cycles_since_start);

  assert property (@(posedge clk) disable iff (rst) active && !group_idle |-> issue_code != NONE)
    else $error("psu_lane: MAC idle within a group");

  assert property (@(posedge clk) disable iff (rst) ch_word_load |-> grp_start || active && beam_slot == 4'd9 && beam != 5'd31 && cycle < 9'd320)
    else $error("psu_lane: beam word outside its slot at cycle %0d", cycle);

  // A busy group takes its lower anchor and then its upper one, in separate cycles after its
  // grp_start and no later than its cycle 300. An idle group takes none.
  logic [1:0] anchors_seen;

  always_ff @(posedge clk) begin
    if (rst || grp_start) begin
      anchors_seen <= 2'd0;
    end else if (anc_load_lo) begin
      anchors_seen <= 2'd1;
    end else if (anc_load_hi) begin
      anchors_seen <= 2'd2;
    end
  end

  assert property (@(posedge clk) disable iff (rst) (anc_load_lo || anc_load_hi) |-> !grp_start && active && cycle <= 9'd300)
    else $error("psu_lane: anchor loaded at cycle %0d", grp_start ? -1 : int'(cycle));

  assert property (@(posedge clk) disable iff (rst) anc_load_lo && !grp_start |-> !anc_load_hi && anchors_seen == 2'd0)
    else $error("psu_lane: lower anchor loaded twice or after the upper one");

  assert property (@(posedge clk) disable iff (rst) anc_load_hi && !grp_start |-> anchors_seen == 2'd1)
    else $error("psu_lane: upper anchor loaded without a lower one before it");

  assert property (@(posedge clk) disable iff (rst) active && !group_idle && cycle == 9'd320 |-> anchors_seen == 2'd2)
    else $error("psu_lane: anchors missing when the product starts");

  assert property (@(posedge clk) disable iff (rst) qr_done |-> !active || cycle <= 9'd318)
    else $error("psu_lane: QR done at cycle %0d of the next group", cycle);

  assert property (@(posedge clk) disable iff (rst) qr_done |-> !res_valid || res_take)
    else $error("psu_lane: result arrived while the hold register was full");
`endif

endmodule
