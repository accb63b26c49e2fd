// Batch sequencer

module psu_seq #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic                  desc_page,
  input  logic [4:0]            desc_ue,
  input  logic [31:0]           desc_noise,
  input  logic                  desc_identity,
  input  logic                  desc_error,
  output logic [1:0]            page_release,
  output logic                  rd_en,
  output logic                  rd_page,
  output logic [2:0]            rd_macro,
  output logic [7:0]            rd_addr,
  output logic [LANES-1:0]      rd_lanes,
  output logic                  anc_rd_en,
  output logic [4:0]            anc_rd_ue,
  output logic [3:0]            anc_rd_anchor,
  output logic                  anc_rd_identity,
  output logic [LANES-1:0]      anc_rd_lo,
  output logic [LANES-1:0]      anc_rd_hi,
  output logic [LANES-1:0]      grp_start,
  output logic [LANES-1:0]      grp_idle,
  output logic [LANES-1:0][5:0] grp_index,
  output logic [LANES-1:0][1:0] grp_tag,
  output logic [LANES-1:0][1:0] grp_frac,
  output logic                  ctx_push,
  output logic [1:0]            ctx_tag,
  output logic [4:0]            ctx_ue,
  output logic [31:0]           ctx_noise,
  output logic                  ctx_identity,
  output logic                  ctx_error,
  input  logic                  rec_space
);

  // Batch schedule, in cycles from the allocation of lane 0
  // Reads go out five cycles ahead of their load, which is the buffer's latency.
  localparam int BATCH_CYCLES = 384;
  localparam int READ_FIRST   = 2;
  localparam int START_FIRST  = 7;
  localparam int ANCHOR_FIRST = 7;
  localparam int BEAM_SLOT    = 10;
  localparam int LAST_BEAM    = 31;
  localparam int LAST_GROUP   = 63;
  localparam int PUSH_HOLDOFF = 3;

  // Batch counter
  // The counter rests at 0 until work is ready, and that cycle allocates lane 0.
  logic [8:0] batch_cycle;
  logic       work_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_cycle <= '0;
    end else if (batch_cycle == '0) begin
      batch_cycle <= work_ready ? 9'd1 : 9'd0;
    end else if (batch_cycle == 9'(BATCH_CYCLES - 1)) begin
      batch_cycle <= '0;
    end else begin
      batch_cycle <= batch_cycle + 9'd1;
    end
  end

  // Context hold-off
  // The selector's room flag may lag a push by two cycles, so no decision that reads it is
  // taken in the three cycles after a push.
  logic [1:0] holdoff;
  logic       push_decided;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '0;
    end else if (push_decided) begin
      holdoff <= 2'(PUSH_HOLDOFF);
    end else if (holdoff != '0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // Head of the sounding queue
  logic head_startable;
  logic head_flush;

  assign head_startable = desc_valid & ~desc_error & rec_space & (holdoff == '0);
  assign head_flush     = desc_valid & desc_error & rec_space & (holdoff == '0);

  // Current sounding
  logic       current_valid;
  logic       current_page;
  logic [4:0] current_ue;
  logic [1:0] current_tag;
  logic       current_identity;
  logic [5:0] current_group;
  logic [1:0] next_tag;

  assign work_ready = current_valid | head_startable;

  // Allocate one lane per cycle
  // Once a lane of a batch is idle the rest of the batch stays idle, so the next sounding
  // always starts at lane 0 of a later batch.
  logic allocate;
  logic use_current;
  logic start_sounding;
  logic batch_stop;
  logic stopped;
  logic [2:0] allocate_lane;

  assign allocate       = (batch_cycle < 9'(LANES)) & ((batch_cycle != '0) | work_ready);
  assign allocate_lane  = batch_cycle[2:0];
  assign stopped        = batch_stop & (batch_cycle != '0);
  assign use_current    = allocate & ~stopped & current_valid;
  assign start_sounding = allocate & ~stopped & ~current_valid & head_startable;
  assign desc_ready     = start_sounding | head_flush;
  assign push_decided   = desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_stop <= 1'b0;
    end else if (batch_cycle == '0) begin
      batch_stop <= 1'b0;
    end else if (allocate && !use_current && !start_sounding) begin
      batch_stop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_group <= '0;
    end else if (start_sounding) begin
      current_valid <= 1'b1;
      current_group <= 6'd1;
    end else if (use_current) begin
      current_valid <= (current_group != 6'(LAST_GROUP));
      current_group <= current_group + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_sounding) begin
      current_page     <= desc_page;
      current_ue       <= desc_ue;
      current_tag      <= next_tag;
      current_identity <= desc_identity;
    end
  end

  // Lane assignments
  logic [LANES-1:0]      lane_idle;
  logic [LANES-1:0]      lane_page;
  logic [LANES-1:0][5:0] lane_group;
  logic [LANES-1:0][1:0] lane_tag;
  logic [LANES-1:0][4:0] lane_ue;
  logic [LANES-1:0]      lane_identity;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_allocate;

    assign lane_allocate = allocate & (allocate_lane == lane[2:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_idle[lane] <= 1'b1;
      end else if (lane_allocate) begin
        lane_idle[lane] <= ~use_current & ~start_sounding;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_allocate && start_sounding) begin
        lane_page[lane]     <= desc_page;
        lane_group[lane]    <= '0;
        lane_tag[lane]      <= next_tag;
        lane_ue[lane]       <= desc_ue;
        lane_identity[lane] <= desc_identity;
      end else if (lane_allocate) begin
        lane_page[lane]     <= current_page;
        lane_group[lane]    <= current_group;
        lane_tag[lane]      <= current_tag;
        lane_ue[lane]       <= current_ue;
        lane_identity[lane] <= current_identity;
      end
    end

    assign grp_idle[lane]  = lane_idle[lane];
    assign grp_index[lane] = lane_group[lane];
    assign grp_tag[lane]   = lane_tag[lane];
    assign grp_frac[lane]  = (lane_group[lane][5:2] == 4'd15) ? 2'd0 : lane_group[lane][1:0];
  end

  // Push contexts in queue order
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_push <= 1'b0;
      next_tag <= '0;
    end else begin
      ctx_push <= desc_ready;
      next_tag <= next_tag + {1'b0, desc_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (desc_ready) begin
      ctx_tag      <= next_tag;
      ctx_ue       <= desc_ue;
      ctx_noise    <= desc_error ? 32'd0 : desc_noise;
      ctx_identity <= desc_identity & ~desc_error;
      ctx_error    <= desc_error;
    end
  end

  // Start the lanes one cycle apart
  always_ff @(posedge clk) begin
    if (rst) begin
      grp_start <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        grp_start[lane] <= (batch_cycle == 9'(START_FIRST + lane));
      end
    end
  end

  // Beam slots
  // Slot position l of every 10-cycle beam slot reads the word of lane l.
  logic       reading;
  logic [3:0] read_slot;
  logic [4:0] read_beam;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      read_slot <= '0;
      read_beam <= '0;
    end else if (batch_cycle == 9'(READ_FIRST - 1)) begin
      reading   <= 1'b1;
      read_slot <= '0;
      read_beam <= '0;
    end else if (reading) begin
      if (read_slot == 4'(BEAM_SLOT - 1)) begin
        read_slot <= '0;
        read_beam <= read_beam + 5'd1;
        reading   <= (read_beam != 5'(LAST_BEAM));
      end else begin
        read_slot <= read_slot + 4'd1;
      end
    end
  end

  // Send the corner-turn reads
  logic             read_send;
  logic             read_page;
  logic [5:0]       read_group;
  logic [LANES-1:0] read_lane;

  always_comb begin
    read_lane  = '0;
    read_send  = 1'b0;
    read_page  = 1'b0;
    read_group = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (reading && read_slot == 4'(lane) && !lane_idle[lane]) begin
        read_lane[lane] = 1'b1;
        read_send       = 1'b1;
        read_page       = lane_page[lane];
        read_group      = lane_group[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en        <= 1'b0;
      rd_lanes     <= '0;
      page_release <= '0;
    end else begin
      rd_en        <= read_send;
      rd_lanes     <= read_lane;
      page_release <= '0;
      if (read_send && read_beam == 5'(LAST_BEAM) && read_group == 6'(LAST_GROUP)) begin
        page_release[read_page] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_send) begin
      rd_page  <= read_page;
      rd_macro <= read_group[2:0];
      rd_addr  <= {read_group[5:3], read_beam};
    end
  end

  // Anchor prefetch
  // Step 2l reads lane l's lower anchor and step 2l+1 its upper one, so the two loads never
  // share a cycle. Groups 60 to 63 and every f = 0 group read A[a] twice.
  logic [8:0]       anchor_step;
  logic             anchor_send;
  logic             anchor_upper;
  logic [LANES-1:0] anchor_lane;
  logic [4:0]       anchor_ue;
  logic             anchor_identity;
  logic [3:0]       anchor_index;

  assign anchor_step  = batch_cycle - 9'(ANCHOR_FIRST);
  assign anchor_upper = anchor_step[0];

  always_comb begin
    anchor_lane     = '0;
    anchor_send     = 1'b0;
    anchor_ue       = '0;
    anchor_identity = 1'b0;
    anchor_index    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (anchor_step[8:1] == 8'(lane) && !lane_idle[lane]) begin
        anchor_lane[lane] = 1'b1;
        anchor_send       = 1'b1;
        anchor_ue         = lane_ue[lane];
        anchor_identity   = lane_identity[lane];
        anchor_index      = lane_group[lane][5:2];
        if (anchor_upper && grp_frac[lane] != 2'd0) begin
          anchor_index = lane_group[lane][5:2] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      anc_rd_en <= 1'b0;
      anc_rd_lo <= '0;
      anc_rd_hi <= '0;
    end else begin
      anc_rd_en <= anchor_send;
      anc_rd_lo <= anchor_upper ? '0 : anchor_lane;
      anc_rd_hi <= anchor_upper ? anchor_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (anchor_send) begin
      anc_rd_ue       <= anchor_ue;
      anc_rd_anchor   <= anchor_index;
      anc_rd_identity <= anchor_identity;
    end
  end

endmodule
