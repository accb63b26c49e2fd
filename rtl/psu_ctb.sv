// Corner-turn buffer

module psu_ctb #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_rst,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic             wr_page,
  input  logic [1:0]       wr_pair,
  input  logic [7:0]       wr_addr,
  input  logic [255:0]     wr_data,
  output logic [1:0]       page_free,
  input  logic [1:0]       page_take,
  input  logic [1:0]       page_abort,
  input  logic [1:0]       page_release,
  input  logic             rd_en,
  input  logic             rd_page,
  input  logic [2:0]       rd_macro,
  input  logic [7:0]       rd_addr,
  input  logic [LANES-1:0] rd_lanes,
  output logic [127:0]     ch_word,
  output logic [LANES-1:0] ch_word_load,
  input  logic [1:0]       bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_data,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic [15:0]      bist_fail
);

  // Page state
  // An abort in the cycle of its own take leaves the page free.
  logic [1:0] page_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_busy <= '0;
    end else begin
      page_busy <= (page_busy | page_take) & ~page_abort & ~page_release;
    end
  end

  assign page_free = ~page_busy;

  // Macros, page p macro m at index 8p+m
  logic [15:0][127:0] macro_rdata;

  for (genvar page = 0; page < 2; page++) begin : g_page
    logic       page_write;
    logic [7:0] page_addr;

    assign page_write = wr_en & (wr_page == page[0]);
    assign page_addr  = page_write ? wr_addr : rd_addr;

    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
      logic write_hit;
      logic read_hit;

      assign write_hit = page_write & (wr_pair == macro[2:1]);
      assign read_hit  = rd_en & (rd_page == page[0]) & (rd_macro == macro[2:0]);

      psu_sram #(
        .GATED_READ(1'b1)
      ) u_sram (
        .clk        (clk),
        .rst        (bist_rst),
        .scan_en    (scan_en),
        .ce         (write_hit | read_hit),
        .we         (write_hit),
        .addr       (page_addr),
        .wdata      (wr_data[128*(macro%2)+:128]),
        .rdata      (macro_rdata[8*page+macro]),
        .bist_sel   (bist_sel[page]),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_check (bist_check),
        .bist_clear (bist_clear),
        .bist_fail  (bist_fail[8*page+macro])
      );
    end
  end

  // Follow each read to its data
  // The wrapper returns the word three cycles after the request.
  logic [3:0]            read_valid;
  logic [3:0][LANES-1:0] read_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_lanes <= '0;
    end else begin
      read_valid <= {read_valid[2:0], rd_en};
      read_lanes <= {read_lanes[2:0], rd_en ? rd_lanes : {LANES{1'b0}}};
    end
  end

  // Gather the read words onto one bus
  // Only the wrapper that read passes its word, so an OR over the macros replaces a wide
  // multiplexer in the centre. The bus is registered before the centre at one cycle of extra
  // latency.
  logic [127:0] read_bus;
  logic [127:0] bus_word;

  always_comb begin
    read_bus = '0;
    for (int index = 0; index < 16; index++) begin
      read_bus = read_bus | macro_rdata[index];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      bus_word <= read_bus;
    end
  end

  // Register the word for the broadcast to the lanes
  always_ff @(posedge clk) begin
    if (read_valid[3]) begin
      ch_word <= bus_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_word_load <= '0;
    end else begin
      ch_word_load <= read_lanes[3];
    end
  end

endmodule
