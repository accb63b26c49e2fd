// Lane testbench

module tb_psu_lane;

  localparam int MAX_GROUPS = 64;
  localparam int MAX_CYCLES = 40000;
  localparam int FIRST_START = 60;

  logic         clk = 1'b0;
  logic         rst;
  logic         grp_start;
  logic         grp_idle;
  logic [5:0]   grp_index;
  logic [1:0]   grp_tag;
  logic [1:0]   grp_frac;
  logic [127:0] ch_word;
  logic         ch_word_load;
  logic [511:0] anc_data;
  logic         anc_load_lo;
  logic         anc_load_hi;
  logic         res_valid;
  logic         res_take;
  logic         res_idle;
  logic [5:0]   res_index;
  logic [1:0]   res_tag;
  logic [5:0]   res_shift;
  logic [79:0]  res_r;
  logic [511:0] res_q;

  // vectors from lane_vectors.py
  logic [63:0]  control [MAX_GROUPS + 1];
  logic [127:0] words [MAX_GROUPS * 32];
  logic [511:0] anchors [MAX_GROUPS * 2];
  logic [599:0] expected [MAX_GROUPS];

  // events by cycle: group + 1, or beam word and anchor numbers + 1
  int           start_at [MAX_CYCLES];
  int           word_at [MAX_CYCLES];
  int           anchor_at [MAX_CYCLES];
  int           group_start [MAX_GROUPS];
  int           groups;
  int           cycle = 0;
  int           received = 0;
  int           errors = 0;
  int           latency = -1;
  int           take_delay = -1;
  int           period = 384;
  int           take_limit = 370;
  int           anchor_late = 0;
  int           anchor_early = 0;
  int           noisy = 0;

  psu_lane dut (.*);

  always #1 clk = ~clk;

  // Schedule the groups: back to back except where a gap is given
  initial begin
    string folder;
    int    at;
    int    low_time;
    int    high_time;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_psu_lane: FAIL, no +vectors=FOLDER");
    end
    // +period, +take_limit, +anchor_late and +anchor_early break the contract on purpose, to see the
    // lane's assertions fire
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("take_limit=%d", take_limit));
    void'($value$plusargs("anchor_late=%d", anchor_late));
    void'($value$plusargs("anchor_early=%d", anchor_early));
    $readmemh({folder, "/groups.hex"}, control);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/anchors.hex"}, anchors);
    $readmemh({folder, "/expected.hex"}, expected);
    groups = int'(control[0]);
    $display("tb_psu_lane: %0d groups from %s", groups, folder);
    at = FIRST_START;
    for (int n = 0; n < groups; n++) begin
      at += int'(control[n+1][47:40]);
      group_start[n] = at;
      start_at[at - 1] = n + 1;
      if (!control[n+1][48]) begin
        for (int b = 0; b < 32; b++) begin
          word_at[at - 1 + 10 * b] = 32 * n + b + 1;
        end
        low_time  = int'(control[n+1][23:12]) - anchor_early;
        high_time = int'(control[n+1][11:0]) + anchor_late;
        anchor_at[at + low_time]  = 2 * n + 1;
        anchor_at[at + high_time] = 2 * n + 2;
      end
      at += period;
    end
  end

  // drive the sequencer and the broadcast buses, with other lanes' data in between
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_comb begin
    int group;
    int word;
    int anchor;

    rst          = cycle < 8;
    group        = start_at[cycle];
    word         = word_at[cycle];
    anchor       = anchor_at[cycle];
    grp_start    = group != 0;
    grp_idle     = group != 0 ? control[group][48] : 1'b0;
    grp_index    = group != 0 ? control[group][37:32] : 6'd0;
    grp_tag      = group != 0 ? control[group][29:28] : 2'd0;
    grp_frac     = group != 0 ? control[group][25:24] : 2'd0;
    ch_word_load = word != 0;
    ch_word      = word != 0 ? words[word - 1] : {4{32'(cycle * 2654435761)}};
    anc_load_lo  = anchor != 0 && anchor % 2 == 1;
    anc_load_hi  = anchor != 0 && anchor % 2 == 0;
    anc_data     = anchor != 0 ? anchors[anchor - 1] : {16{32'(cycle * 40503)}};
  end

  // Take each result after a random delay below one group period and compare it
  always_ff @(posedge clk) begin
    logic [599:0] want;
    int           offset;

    res_take <= 1'b0;
    if (res_valid && !res_take) begin
      if (take_delay < 0) begin
        take_delay <= $urandom_range(0, take_limit);
        offset = cycle - group_start[received];
        if (period != 384) begin
          latency <= offset;
        end else if (latency < 0) begin
          latency <= offset;
          $display("tb_psu_lane: first result %0d cycles after its group started", offset);
        end else if (offset != latency) begin
          $display("FAIL: group %0d result after %0d cycles, expected %0d", received, offset, latency);
          errors <= errors + 1;
        end
      end else if (take_delay == 0) begin
        want = expected[received];
        if (res_idle !== control[received+1][48] || res_index !== control[received+1][37:32]
            || res_tag !== control[received+1][29:28]) begin
          $display("FAIL: group %0d identity idle %0d index %0d tag %0d", received, res_idle, res_index, res_tag);
          errors <= errors + 1;
        end else if (!res_idle && {res_shift, res_r, res_q} !== {want[597:592], want[591:0]}) begin
          $display("FAIL: group %0d result differs", received);
          $display("  shift %0d, expected %0d", $signed(res_shift), $signed(want[597:592]));
          $display("  r %h", res_r);
          $display("    expected %h", want[591:512]);
          for (int k = 0; k < 4; k++) begin
            if (res_q[128*k +: 128] !== want[128*k +: 128]) begin
              $display("  Q column %0d %h", k, res_q[128*k +: 128]);
              $display("    expected %h", want[128*k +: 128]);
            end
          end
          errors <= errors + 1;
        end else begin
          if (res_idle) begin
            $display("- group %0d idle", received);
          end else begin
            $display("- group %0d matches", received);
          end
        end
        res_take   <= 1'b1;
        received   <= received + 1;
        take_delay <= -1;
      end else begin
        take_delay <= take_delay - 1;
      end
    end
  end

  // Check that an idle group leaves the multipliers still from its cycle 8, and that its QR leaves
  // the ring and the engine still once its first revolution has cleared the ring.
  logic [32:0] product_before [2];
  logic [43:0] ring_before [4][8];
  logic [21:0] engine_before [2];

  always_ff @(posedge clk) begin
    logic moved;

    product_before[0] <= dut.u_cmac.product_re;
    product_before[1] <= dut.u_cmac.product_im;
    ring_before       <= dut.u_qr.ring;
    engine_before[0]  <= dut.u_qr.rotated_u;
    engine_before[1]  <= dut.u_qr.rotated_v;
    if (dut.active && dut.group_idle && dut.cycle >= 9'd8) begin
      if (dut.u_cmac.product_re !== product_before[0] || dut.u_cmac.product_im !== product_before[1]) begin
        if (noisy == 0) begin
          $display("FAIL: MAC moves in cycle %0d of an idle group", dut.cycle);
        end
        noisy <= noisy + 1;
      end
    end
    if (dut.u_qr.running && dut.qr_idle && dut.u_qr.entry >= 5'd2) begin
      moved = dut.u_qr.rotated_u !== engine_before[0] || dut.u_qr.rotated_v !== engine_before[1];
      for (int row = 0; row < 4; row++) begin
        for (int slot = 0; slot < 8; slot++) begin
          moved |= dut.u_qr.ring[row][slot] !== ring_before[row][slot];
        end
      end
      if (moved) begin
        if (noisy == 0) begin
          $display("FAIL: QR moves in entry %0d of an idle group", dut.u_qr.entry);
        end
        noisy <= noisy + 1;
      end
    end
  end

  // finish after the last result or on a time-out
  initial begin
    int failures;

    wait (groups > 0);
    wait (received == groups || cycle >= group_start[groups-1] + 1200);
    repeat (4) @(posedge clk);
    failures = errors;
    if (received != groups) begin
      $display("FAIL: %0d of %0d results arrived", received, groups);
      failures++;
    end
    if (noisy != 0) begin
      $display("FAIL: the datapath moved in %0d cycles of idle groups", noisy);
      failures++;
    end
    if (failures == 0) begin
      $display("tb_psu_lane: PASS (%0d groups, result %0d cycles after the group start)", groups, latency);
    end else begin
      $display("tb_psu_lane: FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
