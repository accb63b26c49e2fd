// Lint harness for the unit modules

module psu_lint_top (
  input  logic         clk,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic [511:0] ant_in_data,
  input  logic         ant_in_valid,
  input  logic [6:0]   ant_in_side,
  output logic [511:0] ant_out_data,
  output logic         ant_out_valid,
  output logic [6:0]   ant_out_side,
  output logic         rst_async_n,
  output logic         bist_active,
  output logic [2:0]   bist_group
);

  logic       rst;
  logic       run;
  logic       run_sync;
  logic       done;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic [1:0] bist_data;
  logic       bist_check;
  logic       bist_clear;
  logic       bist_fail;

  psu_rst_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_async_n(rst_async_n)
  );

  psu_tap tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .mbist_run (run),
    .mbist_done(done),
    .mbist_fail({24{bist_fail}})
  );

  psu_sync run_synchronizer (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (run),
    .q    (run_sync)
  );

  psu_mbist mbist (
    .clk        (clk),
    .rst        (rst),
    .run_sync   (run_sync),
    .bist_active(bist_active),
    .bist_group (bist_group),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  ({24{bist_fail}}),
    .done       (done)
  );

  psu_sram sram (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_sel  (bist_group[0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail)
  );

  psu_ant bus (
    .clk          (clk),
    .ant_in_data  (ant_in_data),
    .ant_in_valid (ant_in_valid),
    .ant_in_side  (ant_in_side),
    .ant_out_data (ant_out_data),
    .ant_out_valid(ant_out_valid),
    .ant_out_side (ant_out_side)
  );

endmodule
