// Basis store

module psu_bstore #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_rst,
  input  logic             scan_en,
  input  logic             anc_rd_en,
  input  logic [4:0]       anc_rd_ue,
  input  logic [3:0]       anc_rd_anchor,
  input  logic             anc_rd_identity,
  input  logic [LANES-1:0] anc_rd_lo,
  input  logic [LANES-1:0] anc_rd_hi,
  output logic [511:0]     anc_data,
  output logic [LANES-1:0] anc_load_lo,
  output logic [LANES-1:0] anc_load_hi,
  input  logic             wb_valid,
  output logic             wb_ready,
  input  logic [4:0]       wb_ue,
  input  logic [3:0]       wb_anchor,
  input  logic [511:0]     wb_q,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_data,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic [7:0]       bist_fail
);

  // Align and hold the write-back
  logic         write_request;
  logic         write_grant;
  logic [4:0]   write_ue;
  logic [3:0]   write_anchor;
  logic [511:0] write_q;

  psu_align u_align (
    .clk           (clk),
    .rst           (rst),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_ue         (wb_ue),
    .wb_anchor     (wb_anchor),
    .wb_q          (wb_q),
    .write_request (write_request),
    .write_grant   (write_grant),
    .write_ue      (write_ue),
    .write_anchor  (write_anchor),
    .write_q       (write_q)
  );

  // Arbitrate the macros
  // An anchor read takes the cycle and a pending write waits, so a batch's prefetch is
  // never delayed by the previous batch's write-backs.
  logic       read_macro;
  logic [7:0] macro_addr;

  assign read_macro  = anc_rd_en & ~anc_rd_identity;
  assign write_grant = write_request & ~read_macro;
  assign macro_addr  = write_grant ? {write_ue[3:0], write_anchor} : {anc_rd_ue[3:0], anc_rd_anchor};

  // Macros, bank k depth d at index 2k+d
  logic [7:0][127:0] macro_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar depth = 0; depth < 2; depth++) begin : g_depth
      logic read_hit;
      logic write_hit;

      assign read_hit  = read_macro & (anc_rd_ue[4] == depth[0]);
      assign write_hit = write_grant & (write_ue[4] == depth[0]);

      psu_sram u_sram (
        .clk        (clk),
        .rst        (bist_rst),
        .scan_en    (scan_en),
        .ce         (read_hit | write_hit),
        .we         (write_hit),
        .addr       (macro_addr),
        .wdata      (write_q[128*bank+:128]),
        .rdata      (macro_rdata[2*bank+depth]),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[2*bank+depth])
      );
    end
  end

  // Follow each read to its data
  logic [2:0]            read_valid;
  logic [2:0]            read_identity;
  logic [2:0]            read_depth;
  logic [2:0][LANES-1:0] read_lo;
  logic [2:0][LANES-1:0] read_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_lo    <= '0;
      read_hi    <= '0;
    end else begin
      read_valid <= {read_valid[1:0], anc_rd_en};
      read_lo    <= {read_lo[1:0], anc_rd_en ? anc_rd_lo : {LANES{1'b0}}};
      read_hi    <= {read_hi[1:0], anc_rd_en ? anc_rd_hi : {LANES{1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    read_identity <= {read_identity[1:0], anc_rd_identity};
    read_depth    <= {read_depth[1:0], anc_rd_ue[4]};
  end

  // Substitute the identity basis
  logic [511:0] identity_word;
  logic [511:0] stored_word;

  always_comb begin
    identity_word = '0;
    for (int k = 0; k < 4; k++) begin
      identity_word[128*k+32*k+:16] = 16'd32767;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_word
    assign stored_word[128*bank+:128] = macro_rdata[2*bank+read_depth[2]];
  end

  // Register the anchor for the broadcast to the lanes
  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      anc_data <= read_identity[2] ? identity_word : stored_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      anc_load_lo <= '0;
      anc_load_hi <= '0;
    end else begin
      anc_load_lo <= read_lo[2];
      anc_load_hi <= read_hi[2];
    end
  end

endmodule
