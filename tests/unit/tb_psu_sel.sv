// Selector testbench

module tb_psu_sel;

  parameter int LANES = 2;

  localparam int MAX_CONTEXTS   = 256;
  localparam int MAX_SLOTS      = 16384;
  localparam int MAX_BEATS      = 768;
  localparam int MAX_WRITEBACKS = 4096;
  localparam int BATCH_CYCLES   = 384;
  localparam int GROUP_CYCLES   = BATCH_CYCLES / LANES;
  localparam int TIMEOUT        = 4_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic                    ctx_push;
  logic [1:0]              ctx_tag;
  logic [4:0]              ctx_ue;
  logic [31:0]             ctx_noise;
  logic                    ctx_identity;
  logic                    ctx_error;

  // Rank cap of release 1.2, left at 0 (no cap), so the same bench serves both releases
  logic [1:0]              ctx_cap = 2'd0;
  logic                    rec_space;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_take;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0][5:0]   lane_index;
  logic [LANES-1:0][1:0]   lane_tag;
  logic [LANES-1:0][5:0]   lane_shift;
  logic [LANES-1:0][79:0]  lane_r;
  logic [LANES-1:0][511:0] lane_q;
  logic                    wb_valid;
  logic                    wb_ready;
  logic [4:0]              wb_ue;
  logic [3:0]              wb_anchor;
  logic [511:0]            wb_q;
  logic                    res_tvalid;
  logic                    res_tready;
  logic                    res_accept;
  logic [63:0]             res_tdata;
  logic                    res_tlast;

  psu_sel #(
    .LANES (LANES)
  ) dut (
    .*
  );

  assign res_accept = res_tvalid & res_tready;

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s at cycle %0d", message, cycle);
    errors++;
  endtask

  // Read the vectors
  logic [31:0]  counts         [4];
  logic [40:0]  context_words  [MAX_CONTEXTS];
  logic [607:0] slot_words     [MAX_SLOTS];
  logic [63:0]  record_words   [MAX_BEATS];
  logic [520:0] writeback_words [MAX_WRITEBACKS];

  int    context_count;
  int    slot_count;
  int    beat_count;
  int    writeback_count;
  string vectors;
  int    ready_percent;
  int    wb_percent;
  bit    timed;
  bit    check_rate;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: no +vectors=FOLDER given");
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("wb_percent=%d", wb_percent)) begin
      wb_percent = 100;
    end
    timed = $test$plusargs("timed");
    check_rate = $test$plusargs("check_rate");

    counts[0] = 'x;
    $readmemh({vectors, "/sel_counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0) begin
      $fatal(1, "FAIL: no vectors in %s", vectors);
    end
    context_count = counts[0];
    slot_count = counts[1];
    beat_count = counts[2];
    writeback_count = counts[3];
    if (context_count > MAX_CONTEXTS || slot_count > MAX_SLOTS || beat_count > MAX_BEATS
        || writeback_count > MAX_WRITEBACKS) begin
      $fatal(1, "FAIL: vectors exceed the testbench arrays");
    end
    $readmemh({vectors, "/sel_contexts.hex"}, context_words, 0, context_count - 1);
    $readmemh({vectors, "/sel_groups.hex"}, slot_words, 0, slot_count - 1);
    $readmemh({vectors, "/sel_records.hex"}, record_words, 0, beat_count - 1);
    if (writeback_count > 0) begin
      $readmemh({vectors, "/sel_writebacks.hex"}, writeback_words, 0, writeback_count - 1);
    end
    $display("tb_psu_sel: LANES %0d, %0d contexts, %0d lane results, %0d beats, %0d write-backs",
             LANES, context_count, slot_count, beat_count, writeback_count);
    $display("tb_psu_sel: res_tready %0d%%, wb_ready %0d%%, %s lanes", ready_percent, wb_percent,
             timed ? "timed" : "free-running");
  end

  // Count cycles and release reset
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  // Push contexts with random gaps
  int   context_next;
  logic context_want;

  assign ctx_push = !rst && context_want && rec_space && context_next < context_count;
  assign ctx_tag = context_words[context_next][40:39];
  assign ctx_error = context_words[context_next][38];
  assign ctx_identity = context_words[context_next][37];
  assign ctx_ue = context_words[context_next][36:32];
  assign ctx_noise = context_words[context_next][31:0];

  always @(posedge clk) begin
    if (rst) begin
      context_next <= 0;
      context_want <= 1'b0;
    end else begin
      if (ctx_push) begin
        context_next <= context_next + 1;
      end
      context_want <= $urandom_range(99) < 70;
    end
  end

  // Present lane results
  // Slot j goes to lane j mod LANES. In timed mode slot j is ready at batch j div LANES,
  // and a result still held when the lane's next one is due is an overrun.
  logic [LANES-1:0] hold_valid;
  int               lane_slot [LANES];
  int               timed_start;
  int               groups_taken;
  int               first_take;
  int               last_take;

  function automatic int due_cycle(input int slot);
    return timed_start + (slot / LANES) * BATCH_CYCLES + slot % LANES;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [607:0] word;

    assign word = slot_words[lane_slot[lane] < slot_count ? lane_slot[lane] : 0];
    assign lane_valid[lane] = hold_valid[lane];
    assign lane_idle[lane] = word[606];
    assign lane_tag[lane] = word[605:604];
    assign lane_index[lane] = word[603:598];
    assign lane_shift[lane] = word[597:592];
    assign lane_r[lane] = word[591:512];
    assign lane_q[lane] = word[511:0];

    always @(posedge clk) begin
      if (rst) begin
        hold_valid[lane] <= 1'b0;
        lane_slot[lane] <= lane;
      end else begin
        if (lane_take[lane] && !hold_valid[lane]) begin
          fail($sformatf("lane %0d taken while empty", lane));
        end
        if (lane_take[lane]) begin
          hold_valid[lane] <= 1'b0;
          lane_slot[lane] <= lane_slot[lane] + LANES;
        end else if (!hold_valid[lane] && lane_slot[lane] < slot_count) begin
          if (timed ? cycle >= due_cycle(lane_slot[lane]) : $urandom_range(99) < 80) begin
            hold_valid[lane] <= 1'b1;
          end
        end
        if (timed && hold_valid[lane] && !lane_take[lane] && lane_slot[lane] + LANES < slot_count
            && cycle == due_cycle(lane_slot[lane] + LANES)) begin
          fail($sformatf("lane %0d overrun: slot %0d still held when slot %0d is due", lane,
                         lane_slot[lane], lane_slot[lane] + LANES));
        end
      end
    end
  end

  initial begin
    @(negedge rst);
    timed_start = cycle + 16;
  end

  // Measure the group rate
  // Only free-running lanes measure the selector itself, because timed lanes set the rate.
  always @(posedge clk) begin
    if (rst) begin
      groups_taken <= 0;
    end else if ((lane_take & ~lane_idle) != '0) begin
      if (groups_taken == 0) begin
        first_take <= cycle;
      end
      last_take <= cycle;
      groups_taken <= groups_taken + 1;
    end
  end

  // Check write-backs
  int writeback_next;

  always @(posedge clk) begin
    if (rst) begin
      writeback_next <= 0;
      wb_ready <= 1'b0;
    end else begin
      wb_ready <= $urandom_range(99) < wb_percent;
      if (wb_valid && wb_ready) begin
        if (writeback_next >= writeback_count) begin
          fail("write-back beyond the expected ones");
        end else if ({wb_ue, wb_anchor, wb_q} !== writeback_words[writeback_next]) begin
          fail($sformatf("write-back %0d: UE %0d anchor %0d, expected UE %0d anchor %0d%s", writeback_next,
                         wb_ue, wb_anchor, writeback_words[writeback_next][520:516],
                         writeback_words[writeback_next][515:512],
                         wb_q === writeback_words[writeback_next][511:0] ? "" : ", Q differs"));
        end
        writeback_next <= writeback_next + 1;
      end
    end
  end

  // Check result beats
  int          beat_next;
  logic        held_valid;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (rst) begin
      beat_next <= 0;
      res_tready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      res_tready <= $urandom_range(99) < ready_percent;

      // A beat that was offered must stay until it is accepted
      if (held_valid && (!res_tvalid || {res_tlast, res_tdata} !== held_beat)) begin
        fail("result beat changed before it was accepted");
      end
      held_valid <= res_tvalid && !res_tready;
      held_beat <= {res_tlast, res_tdata};

      if (res_accept) begin
        if (beat_next >= beat_count) begin
          fail("result beat beyond the expected ones");
        end else begin
          if (res_tdata !== record_words[beat_next]) begin
            fail($sformatf("record %0d beat %0d: %016x, expected %016x", beat_next / 3, beat_next % 3,
                           res_tdata, record_words[beat_next]));
          end
          if (res_tlast !== (beat_next % 3 == 2)) begin
            fail($sformatf("record %0d beat %0d: TLAST %0b", beat_next / 3, beat_next % 3, res_tlast));
          end
          if (beat_next % 3 == 2) begin
            $display("tb_psu_sel: record %0d received at cycle %0d", beat_next / 3, cycle);
          end
        end
        beat_next <= beat_next + 1;
      end
    end
  end

  // Finish when every record, write-back and lane result is through
  logic all_taken;

  always_comb begin
    all_taken = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_slot[lane] < slot_count) begin
        all_taken = 1'b0;
      end
    end
  end

  initial begin
    real group_rate;

    @(negedge rst);
    while (cycle < TIMEOUT && !(beat_next == beat_count && writeback_next == writeback_count && all_taken)) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    if (cycle >= TIMEOUT) begin
      fail($sformatf("timeout with %0d of %0d beats, %0d of %0d write-backs", beat_next, beat_count,
                     writeback_next, writeback_count));
    end
    if (ctx_push || context_next != context_count) begin
      fail("contexts left unpushed");
    end
    if (res_tvalid || wb_valid) begin
      fail("output still offered after the last expected one");
    end

    if (groups_taken > 1) begin
      group_rate = real'(last_take - first_take) / real'(groups_taken - 1);
      if (timed) begin
        $display("tb_psu_sel: %0d groups, %0.1f cycles per group, set by the timed lanes", groups_taken,
                 group_rate);
      end else begin
        $display("tb_psu_sel: %0d groups, %0.1f cycles per group (limit %0d)", groups_taken, group_rate,
                 GROUP_CYCLES);
      end
      if (check_rate && group_rate > real'(GROUP_CYCLES)) begin
        fail("group rate below the lanes' rate");
      end
    end

    if (errors == 0) begin
      $display("tb_psu_sel: PASS");
      $finish;
    end else begin
      $display("tb_psu_sel: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
