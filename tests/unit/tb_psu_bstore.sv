// Basis-store access testbench
//
// The sequencer (psu_seq) drives the basis store (psu_bstore) with its own anchor-read schedule,
// from a stub of the input unit that offers soundings of UEs in both depths, with and without the
// identity basis, and malformed ones. A stub of the selector offers the write-back of every group
// 4a in group order, at random times after the group; a write-back of A[0] is offered as a batch
// starts, so that its write waits for that batch's anchor reads.
//
// The bench counts each macro's accesses, the clock edges at which its wrapper enables it (the
// wrapper's gate passes the macro clock only then), and holds them to the specification's count
// of requested accesses: a macro of depth d is read once for each anchor read of a UE of depth d
// that is not an identity read, and written once for each write-back of a UE of depth d. Each
// enabled edge must serve one such request: a read edge follows the read request of the cycle
// before, at its address, and a write edge takes the oldest write-back of its depth not yet
// written. A request that the macro does not serve fails too. The per-macro counts are printed,
// since they are what the SRAM power by the specification's count is taken from.

`timescale 1ns/1ps

module tb_psu_bstore;

  localparam int LANES      = 2;
  localparam int SOUNDINGS  = 10;
  localparam int MAX_CYCLES = 400000;
  localparam int BATCH      = 384;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;
  int     errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Units under test, wired as in the top level
  logic                  desc_valid;
  logic                  desc_ready;
  logic                  desc_page;
  logic [4:0]            desc_ue;
  logic [31:0]           desc_noise;
  logic                  desc_identity;
  logic                  desc_error;
  logic [1:0]            page_release;
  logic                  rd_en;
  logic                  rd_page;
  logic [2:0]            rd_macro;
  logic [7:0]            rd_addr;
  logic [LANES-1:0]      rd_lanes;
  logic                  anc_rd_en;
  logic [4:0]            anc_rd_ue;
  logic [3:0]            anc_rd_anchor;
  logic                  anc_rd_identity;
  logic [LANES-1:0]      anc_rd_lo;
  logic [LANES-1:0]      anc_rd_hi;
  logic [LANES-1:0]      grp_start;
  logic [LANES-1:0]      grp_idle;
  logic [LANES-1:0][5:0] grp_index;
  logic [LANES-1:0][1:0] grp_tag;
  logic [LANES-1:0][1:0] grp_frac;
  logic                  ctx_push;
  logic [1:0]            ctx_tag;
  logic [4:0]            ctx_ue;
  logic [31:0]           ctx_noise;
  logic                  ctx_identity;
  logic                  ctx_error;
  logic                  rec_space;
  logic [511:0]          anc_data;
  logic [LANES-1:0]      anc_load_lo;
  logic [LANES-1:0]      anc_load_hi;
  logic                  wb_valid;
  logic                  wb_ready;
  logic [4:0]            wb_ue;
  logic [3:0]            wb_anchor;
  logic [511:0]          wb_q;
  logic [7:0]            bist_fail;

  psu_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_page       (desc_page),
    .desc_ue         (desc_ue),
    .desc_noise      (desc_noise),
    .desc_identity   (desc_identity),
    .desc_error      (desc_error),
    .page_release    (page_release),
    .rd_en           (rd_en),
    .rd_page         (rd_page),
    .rd_macro        (rd_macro),
    .rd_addr         (rd_addr),
    .rd_lanes        (rd_lanes),
    .anc_rd_en       (anc_rd_en),
    .anc_rd_ue       (anc_rd_ue),
    .anc_rd_anchor   (anc_rd_anchor),
    .anc_rd_identity (anc_rd_identity),
    .anc_rd_lo       (anc_rd_lo),
    .anc_rd_hi       (anc_rd_hi),
    .grp_start       (grp_start),
    .grp_idle        (grp_idle),
    .grp_index       (grp_index),
    .grp_tag         (grp_tag),
    .grp_frac        (grp_frac),
    .ctx_push        (ctx_push),
    .ctx_tag         (ctx_tag),
    .ctx_ue          (ctx_ue),
    .ctx_noise       (ctx_noise),
    .ctx_identity    (ctx_identity),
    .ctx_error       (ctx_error),
    .rec_space       (rec_space)
  );

  psu_bstore #(
    .LANES (LANES)
  ) u_bstore (
    .clk             (clk),
    .rst             (rst),
    .bist_rst        (rst),
    .scan_en         (1'b0),
    .anc_rd_en       (anc_rd_en),
    .anc_rd_ue       (anc_rd_ue),
    .anc_rd_anchor   (anc_rd_anchor),
    .anc_rd_identity (anc_rd_identity),
    .anc_rd_lo       (anc_rd_lo),
    .anc_rd_hi       (anc_rd_hi),
    .anc_data        (anc_data),
    .anc_load_lo     (anc_load_lo),
    .anc_load_hi     (anc_load_hi),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_ue           (wb_ue),
    .wb_anchor       (wb_anchor),
    .wb_q            (wb_q),
    .bist_sel        (1'b0),
    .bist_ce         (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (8'd0),
    .bist_data       (2'd0),
    .bist_check      (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail)
  );

  // The soundings: UE, identity basis, malformed, and the idle cycles before each is offered.
  // UEs 0 to 15 live in depth 0 and 16 to 31 in depth 1.
  logic [4:0] sounding_ue [SOUNDINGS] = '{5'd3, 5'd19, 5'd19, 5'd7, 5'd30, 5'd12, 5'd3, 5'd16, 5'd25, 5'd8};
  logic       sounding_identity [SOUNDINGS] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
  logic       sounding_error [SOUNDINGS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int         sounding_gap [SOUNDINGS] = '{0, 0, 0, 5000, 0, 0, 0, 777, 0, 0};

  // Input-unit stub: one descriptor at a time, each after its gap
  int     offered = 0;
  int     gap_left = -1;
  int     started [$];
  int     good_soundings = 0;

  initial begin
    desc_valid    = 1'b0;
    desc_page     = 1'b0;
    desc_ue       = '0;
    desc_noise    = '0;
    desc_identity = 1'b0;
    desc_error    = 1'b0;
  end

  // The sequencer's ready follows its batch counter, so the pop is taken at the edge.
  logic desc_taken = 1'b0;

  always @(posedge clk) begin
    desc_taken <= !rst && desc_valid && desc_ready;
  end

  always @(negedge clk) begin
    if (!rst && offered < SOUNDINGS) begin
      if (desc_taken) begin
        if (!sounding_error[offered]) begin
          started.push_back(offered);
          good_soundings++;
        end
        offered++;
        gap_left = -1;
        desc_valid = 1'b0;
      end
      if (offered < SOUNDINGS) begin
        if (gap_left < 0) begin
          gap_left = sounding_gap[offered];
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          desc_valid    = 1'b1;
          desc_page     = 1'(offered);
          desc_ue       = sounding_ue[offered];
          desc_noise    = 32'(offered + 1);
          desc_identity = sounding_identity[offered];
          desc_error    = sounding_error[offered];
        end
      end
    end
  end

  // Selector stub: record room, with a stretch without room that holds a sounding back
  initial begin
    rec_space = 1'b1;
  end

  always @(negedge clk) begin
    rec_space = !(cycle >= 60000 && cycle < 64000);
  end

  // The write-back taken at an edge: its UE's depth and address go to each macro of that depth
  logic wb_ready_seen = 1'b0;
  int   wb_taken [2];
  int   write_queue [8][$];

  // Write-backs in group order, each offered after a random delay once its group has run
  longint wb_time [$];
  int     wb_sounding [$];
  int     wb_number [$];
  int     group_sounding = -1;
  int     groups_started = 0;
  int     write_backs_offered = 0;

  initial begin
    wb_valid  = 1'b0;
    wb_ue     = '0;
    wb_anchor = '0;
    wb_q      = '0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grp_start[lane] && !grp_idle[lane]) begin
          if (grp_index[lane] == 6'd0) begin
            if (started.size() == 0) begin
              fail("a group 0 started with no sounding taken");
            end else begin
              group_sounding = started.pop_front();
            end
          end
          groups_started++;
          if (grp_index[lane][1:0] == 2'd0) begin
            longint due;
            due = cycle + BATCH + 150 + longint'($urandom_range(0, BATCH - 1));
            if (wb_time.size() > 0 && due <= wb_time[$]) begin
              due = wb_time[$] + 1;
            end
            wb_time.push_back(due);
            wb_sounding.push_back(group_sounding);
            wb_number.push_back(int'(grp_index[lane][5:2]));
          end
        end
      end

      // Offer the head write-back until the aligner takes it
      if (wb_valid && wb_ready_seen) begin
        wb_valid = 1'b0;
        void'(wb_time.pop_front());
        void'(wb_sounding.pop_front());
        void'(wb_number.pop_front());
        write_backs_offered++;
      end
      // A write-back of A[0], which the aligner writes without turning it, is held for the next
      // batch's start, so that its write meets that batch's anchor reads.
      if (!wb_valid && wb_time.size() > 0 && wb_time[0] <= cycle
          && (wb_number[0] != 0 || grp_start[0] && !grp_idle[0])) begin
        wb_valid  = 1'b1;
        wb_ue     = sounding_ue[wb_sounding[0]];
        wb_anchor = 4'(wb_number[0]);
        for (int word = 0; word < 16; word++) begin
          wb_q[32*word +: 32] = $urandom;
        end
      end
    end
  end

  initial begin
    wb_taken = '{0, 0};
  end

  // Record the write-back that an edge takes
  always @(posedge clk) begin
    wb_ready_seen <= !rst && wb_valid && wb_ready;
    if (!rst && wb_valid && wb_ready) begin
      wb_taken[wb_ue[4]]++;
      for (int bank = 0; bank < 4; bank++) begin
        write_queue[2 * bank + int'(wb_ue[4])].push_back(int'({wb_ue[3:0], wb_anchor}));
      end
    end
  end

  // Each macro's request as its wrapper registered it, which the macro takes at the next edge
  logic       macro_ce [8];
  logic       macro_we [8];
  logic [7:0] macro_addr [8];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar depth = 0; depth < 2; depth++) begin : g_depth
      assign macro_ce[2*bank+depth]   = u_bstore.g_bank[bank].g_depth[depth].u_sram.request_ce;
      assign macro_we[2*bank+depth]   = u_bstore.g_bank[bank].g_depth[depth].u_sram.request_we;
      assign macro_addr[2*bank+depth] = u_bstore.g_bank[bank].g_depth[depth].u_sram.request_addr;
    end
  end

  // Count and match the accesses between the edges
  longint counted_cycles = 0;
  longint reads [8];
  longint writes [8];
  longint requested_reads [2];
  longint identity_reads = 0;
  longint collisions = 0;
  logic   read_requested [2];
  logic [7:0] read_address;

  initial begin
    for (int macro = 0; macro < 8; macro++) begin
      reads[macro]  = 0;
      writes[macro] = 0;
    end
    requested_reads = '{0, 0};
    read_requested  = '{1'b0, 1'b0};
    read_address    = '0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      counted_cycles++;

      // Each enabled macro must serve a request of the cycle before
      for (int macro = 0; macro < 8; macro++) begin
        int depth;
        depth = macro % 2;
        if (macro_ce[macro] && macro_we[macro]) begin
          writes[macro]++;
          if (write_queue[macro].size() == 0) begin
            fail($sformatf("macro bank %0d depth %0d written with no write-back to serve", macro / 2, depth));
          end else begin
            if (int'(macro_addr[macro]) != write_queue[macro][0]) begin
              fail($sformatf("macro bank %0d depth %0d written at %h, the write-back is at %h", macro / 2, depth,
                             macro_addr[macro], write_queue[macro][0]));
            end
            void'(write_queue[macro].pop_front());
          end
        end else if (macro_ce[macro]) begin
          reads[macro]++;
          if (!read_requested[depth]) begin
            fail($sformatf("macro bank %0d depth %0d enabled at %h with no requested read or write", macro / 2,
                           depth, macro_addr[macro]));
          end else if (macro_addr[macro] != read_address) begin
            fail($sformatf("macro bank %0d depth %0d read at %h, the request is at %h", macro / 2, depth,
                           macro_addr[macro], read_address));
          end
        end else if (read_requested[depth]) begin
          fail($sformatf("macro bank %0d depth %0d not read on a requested read", macro / 2, depth));
        end
      end

      // The requests of this cycle, which the wrappers register at the next edge
      read_requested = '{1'b0, 1'b0};
      if (anc_rd_en && anc_rd_identity) begin
        identity_reads++;
      end
      if (anc_rd_en && !anc_rd_identity) begin
        read_requested[anc_rd_ue[4]] = 1'b1;
        read_address = {anc_rd_ue[3:0], anc_rd_anchor};
        requested_reads[anc_rd_ue[4]]++;
      end
      if (u_bstore.write_request && anc_rd_en && !anc_rd_identity) begin
        collisions++;
      end
    end
  end

  // Finish once every write-back has been written
  initial begin
    wait (!rst);
    while (cycle < MAX_CYCLES) begin
      @(negedge clk);
      if (offered == SOUNDINGS && started.size() == 0 && groups_started == 64 * good_soundings
          && wb_time.size() == 0 && !wb_valid && wb_ready) begin
        break;
      end
    end
    repeat (20) @(negedge clk);

    if (cycle >= MAX_CYCLES) begin
      fail($sformatf("timed out: %0d soundings offered, %0d groups, %0d write-backs", offered, groups_started,
                     write_backs_offered));
    end

    // Hold each macro to the specification's count
    $display("tb_psu_bstore: %0d cycles, %0d groups, %0d anchor reads requested (%0d depth 0, %0d depth 1), %0d identity reads, %0d write-backs (%0d depth 0, %0d depth 1), %0d held by reads",
             counted_cycles, groups_started, requested_reads[0] + requested_reads[1], requested_reads[0],
             requested_reads[1], identity_reads, wb_taken[0] + wb_taken[1], wb_taken[0], wb_taken[1], collisions);
    for (int macro = 0; macro < 8; macro++) begin
      int     depth;
      longint requested;
      depth     = macro % 2;
      requested = requested_reads[depth] + longint'(wb_taken[depth]);
      $display("tb_psu_bstore: macro bank %0d depth %0d (fail bit %0d): %0d accesses (%0d reads, %0d writes), %0d requested, rate %0.5f",
               macro / 2, depth, 16 + macro, reads[macro] + writes[macro], reads[macro], writes[macro], requested,
               real'(reads[macro] + writes[macro]) / real'(counted_cycles));
      if (reads[macro] != requested_reads[depth] || writes[macro] != longint'(wb_taken[depth])) begin
        fail($sformatf("macro bank %0d depth %0d: %0d reads and %0d writes, the specification's count is %0d and %0d",
                       macro / 2, depth, reads[macro], writes[macro], requested_reads[depth], wb_taken[depth]));
      end
      if (write_queue[macro].size() != 0) begin
        fail($sformatf("macro bank %0d depth %0d: %0d write-backs not written", macro / 2, depth,
                       write_queue[macro].size()));
      end
    end

    // Require that each case was exercised
    if (requested_reads[0] == 0 || requested_reads[1] == 0 || wb_taken[0] == 0 || wb_taken[1] == 0) begin
      fail("reads and write-backs did not reach both depths");
    end
    if (identity_reads == 0) begin
      fail("no identity read");
    end
    if (collisions == 0) begin
      fail("no write-back met an anchor read");
    end

    if (errors == 0) begin
      $display("tb_psu_bstore: PASS");
    end else begin
      $display("tb_psu_bstore: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
