// SRAM wrapper

module psu_sram #(
  parameter bit GATED_READ = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // Expand the BIST background
  // Solid is all zeros. Checkerboard is 0x5555... on even addresses and 0xAAAA... on odd ones.
  logic bist_even_bit;
  logic bist_odd_bit;
  logic [127:0] bist_word;

  assign bist_even_bit = (bist_data[1] & ~bist_addr[0]) ^ bist_data[0];
  assign bist_odd_bit  = (bist_data[1] &  bist_addr[0]) ^ bist_data[0];
  assign bist_word     = {64{bist_odd_bit, bist_even_bit}};

  // Register the request
  logic         request_ce;
  logic         request_we;
  logic [7:0]   request_addr;
  logic [127:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_ce <= 1'b0;
    end else if (bist_sel) begin
      request_ce <= bist_ce;
    end else begin
      request_ce <= ce;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_sel) begin
      request_we    <= bist_we;
      request_addr  <= bist_addr;
      request_wdata <= bist_word;
    end else begin
      request_we    <= we;
      request_addr  <= addr;
      request_wdata <= wdata;
    end
  end

  // Gate the macro clock
  logic macro_clk;

  psu_icg macro_gate (
    .clk        (clk),
    .enable     (request_ce),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  // Macro
  logic [127:0] macro_rdata;

  fakeram_256x128 macro (
    .clk    (macro_clk),
    .ce_in  (request_ce),
    .we_in  (request_we),
    .addr_in(request_addr),
    .wd_in  (request_wdata),
    .rd_out (macro_rdata)
  );

  // Capture read data
  // Only reads load the output register, so read_data holds the last read word through writes
  // and idle cycles.
  logic         read_pending;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_ce & ~request_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_rdata;
    end
  end

  // Drive the read word
  // A gated wrapper shows its word only in the cycle after the load and zero otherwise, so the
  // words of several wrappers can be ORed onto one bus beside the macros.
  if (GATED_READ) begin : g_gated
    logic read_fresh;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_fresh <= 1'b0;
      end else begin
        read_fresh <= read_pending;
      end
    end

    assign rdata = read_data & {128{read_fresh}};
  end else begin : g_held
    assign rdata = read_data;
  end

  // Delay the expected pattern
  // A BIST read made in cycle t has its word in read_data in cycle t+3. The controller
  // asserts bist_check in exactly that cycle, and the expected bits travel the same three
  // stages here.
  logic [1:0] expect_stage1;
  logic [1:0] expect_stage2;
  logic [1:0] expect_stage3;

  always_ff @(posedge clk) begin
    expect_stage1 <= {bist_odd_bit, bist_even_bit};
    expect_stage2 <= expect_stage1;
    expect_stage3 <= expect_stage2;
  end

  // Compare in registered slices
  // Each 16-bit slice registers its own mismatch beside the read-data flops, so only eight flags
  // travel to the fail flop. The check is delayed one cycle to meet them.
  logic [127:0] expect_word;
  logic [7:0]   slice_mismatch;
  logic         check_late;

  assign expect_word = {64{expect_stage3}};

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_mismatch[slice] <= |(read_data[16*slice+:16] ^ expect_word[16*slice+:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_late <= 1'b0;
    end else begin
      check_late <= bist_sel & bist_check;
    end
  end

  // Hold the fail flag
  logic fail;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (check_late && slice_mismatch != 8'd0) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
