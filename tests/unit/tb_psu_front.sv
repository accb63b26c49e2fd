// Front-end testbench

`timescale 1ns/1ps

module tb_psu_front #(
  parameter int LANES = 2
);

  localparam int MAX_LINES   = 32768;
  localparam int MAX_CONTEXT = 64;
  localparam int MAX_GOOD    = 32;
  localparam int REC_SLOTS   = 4;
  localparam int BATCH       = 384;
  localparam int MAX_CYCLES  = 400000;

  // Vectors from front_vectors.py
  logic [319:0] stream_line [MAX_LINES];
  logic [39:0]  context_word [MAX_CONTEXT];
  logic [15:0]  good_word [MAX_GOOD];
  logic [255:0] beat_word [MAX_GOOD*1024];
  logic [511:0] write_back_word [MAX_GOOD*16];
  logic [511:0] load_word [MAX_GOOD*16];
  logic [511:0] final_word [32*16];
  logic [31:0]  params [16];

  string vector_dir;
  int    line_count;
  int    context_count;
  int    good_count;
  int    errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/front/vectors";
    end
    $readmemh({vector_dir, "/stream.hex"}, stream_line);
    $readmemh({vector_dir, "/contexts.hex"}, context_word);
    $readmemh({vector_dir, "/good.hex"}, good_word);
    $readmemh({vector_dir, "/beats.hex"}, beat_word);
    $readmemh({vector_dir, "/write_back.hex"}, write_back_word);
    $readmemh({vector_dir, "/loads.hex"}, load_word);
    $readmemh({vector_dir, "/final.hex"}, final_word);
    $readmemh({vector_dir, "/params.hex"}, params);
    line_count    = int'(params[0]);
    context_count = int'(params[1]);
    good_count    = int'(params[2]);
    errors        = 0;
    if (line_count == 0 || context_count == 0 || good_count == 0) begin
      $display("tb_psu_front: FAIL, vectors missing in %s", vector_dir);
      $finish;
    end
    $display("- %0d stream lines, %0d soundings, %0d complete", line_count, context_count, good_count);
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Clock and reset
  logic    clk = 1'b0;
  logic    rst = 1'b1;
  longint  cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

  // Units under test, wired as in the top level
  logic                  ch_tvalid;
  logic [255:0]          ch_tdata;
  logic [7:0]            ch_tuser;
  logic                  ch_tlast;
  logic                  in_tready;
  logic                  ch_tready;
  logic                  ch_accept;
  logic                  wr_en;
  logic                  wr_page;
  logic [1:0]            wr_pair;
  logic [7:0]            wr_addr;
  logic [255:0]          wr_data;
  logic [1:0]            page_free;
  logic [1:0]            page_take;
  logic [1:0]            page_abort;
  logic [1:0]            page_release;
  logic                  desc_valid;
  logic                  desc_ready;
  logic                  desc_page;
  logic [4:0]            desc_ue;
  logic [31:0]           desc_noise;
  logic                  desc_identity;
  logic                  desc_error;
  logic                  rd_en;
  logic                  rd_page;
  logic [2:0]            rd_macro;
  logic [7:0]            rd_addr;
  logic [LANES-1:0]      rd_lanes;
  logic [127:0]          ch_word;
  logic [LANES-1:0]      ch_word_load;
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
  logic [15:0]           ctb_bist_fail;
  logic [7:0]            bstore_bist_fail;

  assign ch_tready = in_tready;
  assign ch_accept = ch_tvalid & ch_tready;

  psu_in u_in (
    .clk           (clk),
    .rst           (rst),
    .ch_tdata      (ch_tdata),
    .ch_tuser      (ch_tuser),
    .ch_tlast      (ch_tlast),
    .ch_accept     (ch_accept),
    .in_tready     (in_tready),
    .wr_en         (wr_en),
    .wr_page       (wr_page),
    .wr_pair       (wr_pair),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .page_free     (page_free),
    .page_take     (page_take),
    .page_abort    (page_abort),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_page     (desc_page),
    .desc_ue       (desc_ue),
    .desc_noise    (desc_noise),
    .desc_identity (desc_identity),
    .desc_error    (desc_error)
  );

  psu_ctb #(
    .LANES (LANES)
  ) u_ctb (
    .clk          (clk),
    .rst          (rst),
    .bist_rst     (rst),
    .scan_en      (1'b0),
    .wr_en        (wr_en),
    .wr_page      (wr_page),
    .wr_pair      (wr_pair),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .page_free    (page_free),
    .page_take    (page_take),
    .page_abort   (page_abort),
    .page_release (page_release),
    .rd_en        (rd_en),
    .rd_page      (rd_page),
    .rd_macro     (rd_macro),
    .rd_addr      (rd_addr),
    .rd_lanes     (rd_lanes),
    .ch_word      (ch_word),
    .ch_word_load (ch_word_load),
    .bist_sel     (2'b00),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (2'd0),
    .bist_check   (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (ctb_bist_fail)
  );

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
    .bist_fail       (bstore_bist_fail)
  );

  // Every stub samples and drives on the falling edge, half a cycle clear of the registers.

  // Channel stream driver
  int     line_index = 0;
  int     pause_left = -1;
  logic   accept_pending = 1'b0;
  logic   packet_open = 1'b0;
  longint stall_until = 0;
  int     sounding_takes = 0;
  int     sounding_pops = 0;
  int     waiting_soundings;
  int     page_block_cycles = 0;
  int     queue_block_cycles = 0;
  int     beats_sent = 0;

  initial begin
    ch_tvalid = 1'b0;
    ch_tdata  = '0;
    ch_tuser  = '0;
    ch_tlast  = 1'b0;
  end

  always @(negedge clk) begin
    if (!rst) begin

      // Retire the beat taken at the last edge
      if (accept_pending) begin
        packet_open = ~stream_line[line_index][264];
        line_index++;
        pause_left = -1;
        beats_sent++;
      end

      // Start the next line
      ch_tvalid = 1'b0;
      if (line_index < line_count) begin
        if (pause_left < 0) begin
          pause_left = int'(stream_line[line_index][287:272]);
          if (stream_line[line_index][319:296] != 0) begin
            stall_until = cycle + longint'(stream_line[line_index][319:296]);
            $display("- cycle %0d: records held for %0d cycles", cycle, stream_line[line_index][319:296]);
          end
        end
        if (pause_left > 0) begin
          pause_left--;
        end else if (stream_line[line_index][288]) begin
          line_index++;
          pause_left = -1;
        end else begin
          ch_tvalid = 1'b1;
          ch_tdata  = stream_line[line_index][255:0];
          ch_tuser  = stream_line[line_index][263:256];
          ch_tlast  = stream_line[line_index][264];
        end
      end

      // Check the ready rules at the port
      waiting_soundings = sounding_takes - sounding_pops;
      if (ch_tvalid && packet_open && !ch_tready) begin
        fail("ready low within a packet");
      end
      if (ch_tvalid && !packet_open && !ch_tuser[0] && page_free == 2'b00) begin
        page_block_cycles++;
        if (ch_tready) begin
          fail("sounding start accepted with no free page");
        end
      end
      if (ch_tvalid && !packet_open && waiting_soundings >= 4) begin
        queue_block_cycles++;
        if (ch_tready) begin
          fail($sformatf("packet start accepted with four soundings waiting (unit count %0d, queue %0d, line %0d)", u_in.waiting, u_in.queue_count, line_index));
        end
      end

      accept_pending = ch_tvalid & ch_tready;
      if (accept_pending && !packet_open && !ch_tuser[0]) begin
        sounding_takes++;
      end
    end
  end

  // Count queue pops on the edge that takes them
  // The sequencer's ready depends on the record room that the selector stub drives on the
  // falling edge, so it is sampled here rather than beside the driver.
  always @(posedge clk) begin
    if (!rst && desc_valid && desc_ready) begin
      sounding_pops++;
    end
  end

  // Page rules
  always @(negedge clk) begin
    if (!rst) begin
      if ((page_take & ~page_free) != 2'b00) begin
        fail("page taken while busy");
      end
      if (wr_en && page_free[wr_page] && !page_take[wr_page]) begin
        fail("write to a free page");
      end
      if (rd_en && page_free[rd_page]) begin
        fail("read from a free page");
      end
      if (rd_en && wr_en && rd_page == wr_page) begin
        fail("read and write on one page");
      end
      if (page_release != 2'b00 && !(rd_en && page_release[rd_page])) begin
        fail("page released away from its last read");
      end
    end
  end

  // Selector stub: contexts and records
  int     contexts_seen = 0;
  int     record_head = 0;
  int     records_held = 0;
  longint record_ready [MAX_CONTEXT];
  longint last_drain = 0;
  logic   space_delayed = 1'b1;

  initial begin
    rec_space = 1'b1;
    for (int i = 0; i < MAX_CONTEXT; i++) begin
      record_ready[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (ctx_push) begin
        logic [39:0] expect_word;
        expect_word = context_word[contexts_seen];
        if (contexts_seen >= context_count) begin
          fail("context beyond the last sounding");
        end else if (ctx_tag != 2'(contexts_seen) || ctx_ue != expect_word[4:0] || ctx_noise != expect_word[36:5]
                     || ctx_identity != expect_word[37] || ctx_error != expect_word[38]) begin
          fail($sformatf("context %0d: tag %0d ue %0d noise %h identity %b error %b, expected ue %0d noise %h identity %b error %b",
                         contexts_seen, ctx_tag, ctx_ue, ctx_noise, ctx_identity, ctx_error,
                         expect_word[4:0], expect_word[36:5], expect_word[37], expect_word[38]));
        end
        if (records_held >= REC_SLOTS) begin
          fail("context pushed with no record slot");
        end
        if (ctx_error) begin
          record_ready[contexts_seen] = cycle + 5;
        end
        contexts_seen++;
        records_held++;
      end

      // Drain the records in order unless held
      if (record_head < contexts_seen && record_ready[record_head] >= 0 && record_ready[record_head] <= cycle
          && cycle >= stall_until && cycle >= last_drain + 3) begin
        record_head++;
        records_held--;
        last_drain = cycle;
      end

      // Report room a cycle late, as a registered flag would
      rec_space     = space_delayed;
      space_delayed = (records_held < REC_SLOTS);
    end
  end

  // Lane stubs
  int     group_sounding = 0;
  int     group_number = 0;
  longint lane_start [LANES];
  longint lane_previous [LANES];
  logic   lane_active [LANES];
  logic   lane_is_idle [LANES];
  int     lane_sounding [LANES];
  int     lane_group [LANES];
  int     lane_loads [LANES];
  logic   lo_seen [LANES];
  logic   hi_seen [LANES];
  longint lo_time [LANES];
  longint hi_time [LANES];
  logic [511:0] lo_data [LANES];
  logic [511:0] hi_data [LANES];
  longint batch_start = -1;
  int     batches = 0;
  int     idle_groups = 0;
  longint first_start [MAX_GOOD];
  int     groups_closed = 0;

  // Write-back requests in group order
  longint wb_time [$];
  int     wb_index [$];
  logic   wb_pending = 1'b0;
  int     write_backs = 0;
  int     collisions = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active[lane]   = 1'b0;
      lane_previous[lane] = -1000;
      lo_seen[lane]       = 1'b0;
      hi_seen[lane]       = 1'b0;
    end
    wb_valid  = 1'b0;
    wb_ue     = '0;
    wb_anchor = '0;
    wb_q      = '0;
  end

  always @(negedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin

        // Start a group
        if (grp_start[lane]) begin
          if (lane == 0) begin
            if (batch_start >= 0 && cycle - batch_start < BATCH) begin
              fail($sformatf("batch started %0d cycles after the last", cycle - batch_start));
            end
            batch_start = cycle;
            batches++;
          end else if (cycle != batch_start + lane) begin
            fail($sformatf("lane %0d started %0d cycles after lane 0", lane, cycle - batch_start));
          end
          if (lane_active[lane]) begin
            fail($sformatf("lane %0d restarted before its group closed", lane));
          end
          lane_active[lane]   = 1'b1;
          lane_is_idle[lane]  = grp_idle[lane];
          lane_start[lane]    = cycle;
          lane_loads[lane]    = 0;
          if (grp_idle[lane]) begin
            idle_groups++;
          end else begin
            if (group_sounding >= good_count) begin
              fail("group beyond the last complete sounding");
            end
            lane_sounding[lane] = group_sounding;
            lane_group[lane]    = group_number;
            if (grp_index[lane] != 6'(group_number)) begin
              fail($sformatf("lane %0d has group %0d, expected %0d", lane, grp_index[lane], group_number));
            end
            if (grp_tag[lane] != 2'(good_word[group_sounding][15:8])) begin
              fail($sformatf("lane %0d has tag %0d, expected %0d", lane, grp_tag[lane], good_word[group_sounding][15:8] % 4));
            end
            if (grp_frac[lane] != ((group_number >= 60) ? 2'd0 : 2'(group_number % 4))) begin
              fail($sformatf("lane %0d has fraction %0d for group %0d", lane, grp_frac[lane], group_number));
            end
            if (group_number == 0) begin
              first_start[group_sounding] = cycle;
            end
            if (group_number == 63) begin
              record_ready[good_word[group_sounding][15:8]] = cycle + 800;
            end
            if (group_number % 4 == 0) begin
              longint due;
              due = cycle + BATCH + 150 + longint'($urandom_range(0, BATCH - 1));
              if (wb_time.size() > 0 && due <= wb_time[$]) begin
                due = wb_time[$] + 1;
              end
              wb_time.push_back(due);
              wb_index.push_back(group_sounding * 16 + group_number / 4);
            end
            group_number++;
            if (group_number == 64) begin
              group_number = 0;
              group_sounding++;
            end
          end
        end

        // Check each corner-turn word
        if (ch_word_load[lane]) begin
          if (!lane_active[lane] || lane_is_idle[lane]) begin
            fail($sformatf("word loaded into lane %0d with no group", lane));
          end else if (cycle != lane_start[lane] + 10 * lane_loads[lane]) begin
            fail($sformatf("lane %0d word %0d came at offset %0d", lane, lane_loads[lane], cycle - lane_start[lane]));
          end else begin
            int     beam;
            int     group;
            logic [255:0] beat;
            beam  = lane_loads[lane];
            group = lane_group[lane];
            beat  = beat_word[lane_sounding[lane] * 1024 + beam * 32 + group / 2];
            if (ch_word != beat[128*(group%2)+:128]) begin
              fail($sformatf("lane %0d sounding %0d group %0d beam %0d: word %h, expected %h", lane,
                             lane_sounding[lane], group, beam, ch_word, beat[128*(group%2)+:128]));
            end
          end
          lane_loads[lane]++;
        end

        // Hold each anchor until the group closes
        if (anc_load_lo[lane]) begin
          if (lo_seen[lane]) begin
            fail($sformatf("second lower anchor for lane %0d", lane));
          end
          lo_seen[lane] = 1'b1;
          lo_time[lane] = cycle;
          lo_data[lane] = anc_data;
        end
        if (anc_load_hi[lane]) begin
          if (hi_seen[lane]) begin
            fail($sformatf("second upper anchor for lane %0d", lane));
          end
          hi_seen[lane] = 1'b1;
          hi_time[lane] = cycle;
          hi_data[lane] = anc_data;
        end

        // Close the group after its last word
        if (lane_active[lane] && cycle == lane_start[lane] + 320) begin
          if (lane_is_idle[lane]) begin
            if (lane_loads[lane] != 0 || lo_seen[lane] || hi_seen[lane]) begin
              fail($sformatf("idle lane %0d received data", lane));
            end
          end else begin
            int a;
            int f;
            int base;
            a    = (lane_group[lane] >= 60) ? 15 : lane_group[lane] / 4;
            f    = (lane_group[lane] >= 60) ? 0 : lane_group[lane] % 4;
            base = lane_sounding[lane] * 16;
            if (lane_loads[lane] != 32) begin
              fail($sformatf("lane %0d received %0d words", lane, lane_loads[lane]));
            end
            if (!lo_seen[lane] || !hi_seen[lane]) begin
              fail($sformatf("lane %0d group %0d missed an anchor", lane, lane_group[lane]));
            end else begin
              if (lo_time[lane] == hi_time[lane]) begin
                fail($sformatf("lane %0d took both anchors in one cycle", lane));
              end
              if (lo_time[lane] <= lane_previous[lane] + 341 || hi_time[lane] <= lane_previous[lane] + 341
                  || lo_time[lane] > lane_start[lane] + 301 || hi_time[lane] > lane_start[lane] + 301) begin
                fail($sformatf("lane %0d anchors at offsets %0d and %0d", lane,
                               lo_time[lane] - lane_start[lane], hi_time[lane] - lane_start[lane]));
              end
              if (lo_data[lane] != load_word[base + a]) begin
                fail($sformatf("sounding %0d group %0d: lower anchor %h, expected A[%0d] %h", lane_sounding[lane],
                               lane_group[lane], lo_data[lane], a, load_word[base + a]));
              end
              if (f != 0 && hi_data[lane] != load_word[base + a + 1]) begin
                fail($sformatf("sounding %0d group %0d: upper anchor %h, expected A[%0d] %h", lane_sounding[lane],
                               lane_group[lane], hi_data[lane], a + 1, load_word[base + a + 1]));
              end
            end
          end
          lane_active[lane]   = 1'b0;
          lane_previous[lane] = lane_start[lane];
          lo_seen[lane]       = 1'b0;
          hi_seen[lane]       = 1'b0;
          groups_closed++;
        end
      end

      // Offer the write-backs in order
      if (wb_pending) begin
        wb_valid   = 1'b0;
        wb_pending = 1'b0;
        write_backs++;
      end
      if (wb_time.size() > 0 && wb_time[0] <= cycle) begin
        int index;
        index     = wb_index[0];
        wb_valid  = 1'b1;
        wb_ue     = good_word[index / 16][4:0];
        wb_anchor = 4'(index % 16);
        wb_q      = write_back_word[index];
        if (wb_ready) begin
          wb_pending = 1'b1;
          void'(wb_time.pop_front());
          void'(wb_index.pop_front());
        end
      end

      // Count write-backs that wait for an anchor read
      if (u_bstore.write_request && u_bstore.read_macro) begin
        collisions++;
      end
    end
  end

  // Read back the basis store
  function automatic logic [127:0] stored_column(int bank, int depth, int address);
    case (2 * bank + depth)
      0: return u_bstore.g_bank[0].g_depth[0].u_sram.macro.memory[address];
      1: return u_bstore.g_bank[0].g_depth[1].u_sram.macro.memory[address];
      2: return u_bstore.g_bank[1].g_depth[0].u_sram.macro.memory[address];
      3: return u_bstore.g_bank[1].g_depth[1].u_sram.macro.memory[address];
      4: return u_bstore.g_bank[2].g_depth[0].u_sram.macro.memory[address];
      5: return u_bstore.g_bank[2].g_depth[1].u_sram.macro.memory[address];
      6: return u_bstore.g_bank[3].g_depth[0].u_sram.macro.memory[address];
      default: return u_bstore.g_bank[3].g_depth[1].u_sram.macro.memory[address];
    endcase
  endfunction

  // Finish when every group, record and write-back is done
  initial begin
    int progress_mark;
    progress_mark = 0;
    wait (!rst);
    while (cycle < MAX_CYCLES) begin
      @(negedge clk);
      if (group_sounding > progress_mark) begin
        progress_mark = group_sounding;
        $display("- cycle %0d: %0d of %0d soundings through the lanes", cycle, group_sounding, good_count);
      end
      if (line_index >= line_count && contexts_seen == context_count && group_sounding == good_count
          && groups_closed > 0 && !lane_active[LANES-1] && wb_time.size() == 0 && !wb_pending && wb_ready
          && write_backs == good_count * 16) begin
        break;
      end
    end
    repeat (20) @(negedge clk);

    if (cycle >= MAX_CYCLES) begin
      fail($sformatf("timed out: %0d lines, %0d contexts, %0d soundings, %0d write-backs", line_index,
                     contexts_seen, group_sounding, write_backs));
    end

    // Check back-to-back starts
    // With groups numbered across soundings, sounding n of a run starts at group 64n of the
    // run, in batch 64n div LANES and lane 64n mod LANES.
    for (int i = 0; i < int'(params[4]); i++) begin
      int     ordinal;
      int     offset;
      longint expected;
      ordinal  = int'(params[5 + i]);
      offset   = 64 * (ordinal - int'(params[5]) + 1);
      expected = longint'(BATCH * (offset / LANES) + offset % LANES);
      if (first_start[ordinal] - first_start[int'(params[5]) - 1] != expected) begin
        fail($sformatf("sounding %0d started %0d cycles into the run, expected %0d", ordinal,
                       first_start[ordinal] - first_start[int'(params[5]) - 1], expected));
      end
    end

    // Check every anchor left in the store
    for (int ue = 0; ue < 32; ue++) begin
      if (params[3][ue]) begin
        for (int a = 0; a < 16; a++) begin
          for (int bank = 0; bank < 4; bank++) begin
            logic [127:0] column;
            column = stored_column(bank, ue / 16, (ue % 16) * 16 + a);
            if (column != final_word[ue * 16 + a][128*bank+:128]) begin
              fail($sformatf("UE %0d A[%0d] column %0d: stored %h, expected %h", ue, a, bank, column,
                             final_word[ue * 16 + a][128*bank+:128]));
            end
          end
        end
      end
    end

    // Require that each rule was exercised
    if (page_block_cycles == 0) begin
      fail("no sounding start met two busy pages");
    end
    if (queue_block_cycles == 0) begin
      fail("no packet start met a full queue");
    end
    if (collisions == 0) begin
      fail("no write-back met an anchor read");
    end

    $display("- %0d batches, %0d idle lane groups, %0d write-backs, %0d held by reads", batches, idle_groups,
             write_backs, collisions);
    $display("- starts blocked: %0d cycles on pages, %0d on the queue", page_block_cycles, queue_block_cycles);
    if (errors == 0) begin
      $display("tb_psu_front: PASS");
    end else begin
      $display("tb_psu_front: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
