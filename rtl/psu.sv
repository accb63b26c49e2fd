// Daegu-PSU top level

module psu #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // channel input
  input  logic [255:0] ch_tdata,
  input  logic [7:0]   ch_tuser,
  input  logic         ch_tlast,
  input  logic         ch_tvalid,
  output logic         ch_tready,

  // result output
  output logic [63:0]  res_tdata,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  // antenna-data bus
  input  logic [511:0] ant_in_data,
  input  logic         ant_in_valid,
  input  logic [6:0]   ant_in_side,
  output logic [511:0] ant_out_data,
  output logic         ant_out_valid,
  output logic [6:0]   ant_out_side,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // reset
  logic core_rst;
  logic rst_async_n;

  psu_rst_sync u_rst_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_async_n (rst_async_n)
  );

  // TAP and MBIST
  logic        mbist_run;
  logic        mbist_run_sync;
  logic        mbist_done;
  logic        bist_active;
  logic [2:0]  bist_group;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [23:0] bist_fail;

  psu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .mbist_run  (mbist_run),
    .mbist_done (mbist_done),
    .mbist_fail (bist_fail)
  );

  psu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (mbist_run_sync)
  );

  psu_mbist u_mbist (
    .clk         (clk),
    .rst         (core_rst),
    .run_sync    (mbist_run_sync),
    .bist_active (bist_active),
    .bist_group  (bist_group),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .done        (mbist_done)
  );

  // BIST select is forced off in the scan modes
  logic bist_sel;
  logic func_rst;

  assign bist_sel = bist_active & ~test_mode;
  assign func_rst = core_rst | bist_sel;

  // pass-through bus
  psu_ant u_ant (
    .clk           (clk),
    .ant_in_data   (ant_in_data),
    .ant_in_valid  (ant_in_valid),
    .ant_in_side   (ant_in_side),
    .ant_out_data  (ant_out_data),
    .ant_out_valid (ant_out_valid),
    .ant_out_side  (ant_out_side)
  );

  // channel input
  logic         in_tready;
  logic         ch_accept;
  logic         wr_en;
  logic         wr_page;
  logic [1:0]   wr_pair;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [1:0]   page_free;
  logic [1:0]   page_take;
  logic [1:0]   page_abort;
  logic [1:0]   page_release;
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_page;
  logic [4:0]   desc_ue;
  logic [31:0]  desc_noise;
  logic         desc_identity;
  logic         desc_error;

  // No beat is accepted once rst_n has fallen or while BIST holds the core.
  assign ch_tready = in_tready & rst_async_n & ~bist_sel;
  assign ch_accept = ch_tvalid & ch_tready;

  psu_in u_in (
    .clk           (clk),
    .rst           (func_rst),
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

  // corner-turn buffer
  logic             rd_en;
  logic             rd_page;
  logic [2:0]       rd_macro;
  logic [7:0]       rd_addr;
  logic [LANES-1:0] rd_lanes;
  logic [127:0]     ch_word;
  logic [LANES-1:0] ch_word_load;

  psu_ctb #(
    .LANES (LANES)
  ) u_ctb (
    .clk          (clk),
    .rst          (func_rst),
    .bist_rst     (core_rst),
    .scan_en      (scan_en),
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
    .bist_sel     ({bist_sel & bist_group[1], bist_sel & bist_group[0]}),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[15:0])
  );

  // sequencer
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

  psu_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst             (func_rst),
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

  // basis store
  logic [511:0]     anc_data;
  logic [LANES-1:0] anc_load_lo;
  logic [LANES-1:0] anc_load_hi;
  logic             wb_valid;
  logic             wb_ready;
  logic [4:0]       wb_ue;
  logic [3:0]       wb_anchor;
  logic [511:0]     wb_q;

  psu_bstore #(
    .LANES (LANES)
  ) u_bstore (
    .clk             (clk),
    .rst             (func_rst),
    .bist_rst        (core_rst),
    .scan_en         (scan_en),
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
    .bist_sel        (bist_sel & bist_group[2]),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[23:16])
  );

  // lanes
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0]        lane_take;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0][5:0]   lane_index;
  logic [LANES-1:0][1:0]   lane_tag;
  logic [LANES-1:0][5:0]   lane_shift;
  logic [LANES-1:0][79:0]  lane_r;
  logic [LANES-1:0][511:0] lane_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    psu_lane u_lane (
      .clk          (clk),
      .rst          (func_rst),
      .grp_start    (grp_start[lane]),
      .grp_idle     (grp_idle[lane]),
      .grp_index    (grp_index[lane]),
      .grp_tag      (grp_tag[lane]),
      .grp_frac     (grp_frac[lane]),
      .ch_word      (ch_word),
      .ch_word_load (ch_word_load[lane]),
      .anc_data     (anc_data),
      .anc_load_lo  (anc_load_lo[lane]),
      .anc_load_hi  (anc_load_hi[lane]),
      .res_valid    (lane_valid[lane]),
      .res_take     (lane_take[lane]),
      .res_idle     (lane_idle[lane]),
      .res_index    (lane_index[lane]),
      .res_tag      (lane_tag[lane]),
      .res_shift    (lane_shift[lane]),
      .res_r        (lane_r[lane]),
      .res_q        (lane_q[lane])
    );
  end

  // selector and result output
  logic sel_tvalid;
  logic res_accept;

  // No record beat leaves once rst_n has fallen or while BIST holds the core.
  assign res_tvalid = sel_tvalid & rst_async_n & ~bist_sel;
  assign res_accept = res_tvalid & res_tready;

  psu_sel #(
    .LANES (LANES)
  ) u_sel (
    .clk          (clk),
    .rst          (func_rst),
    .ctx_push     (ctx_push),
    .ctx_tag      (ctx_tag),
    .ctx_ue       (ctx_ue),
    .ctx_noise    (ctx_noise),
    .ctx_identity (ctx_identity),
    .ctx_error    (ctx_error),
    .rec_space    (rec_space),
    .lane_valid   (lane_valid),
    .lane_take    (lane_take),
    .lane_idle    (lane_idle),
    .lane_index   (lane_index),
    .lane_tag     (lane_tag),
    .lane_shift   (lane_shift),
    .lane_r       (lane_r),
    .lane_q       (lane_q),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_ue        (wb_ue),
    .wb_anchor    (wb_anchor),
    .wb_q         (wb_q),
    .res_tvalid   (sel_tvalid),
    .res_accept   (res_accept),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast)
  );

  // Scan chains are stitched in layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
