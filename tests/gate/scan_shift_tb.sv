// Scan shift bench of the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;

  logic ch_tvalid = 1'b0;
  logic ch_tlast = 1'b0;
  logic [255:0] ch_tdata = '0;
  logic [7:0] ch_tuser = '0;
  wire ch_tready;
  logic res_tready = 1'b0;
  wire res_tvalid;
  wire res_tlast;
  wire [63:0] res_tdata;

  logic ant_in_valid = 1'b0;
  logic [511:0] ant_in_data = '0;
  logic [6:0] ant_in_side = '0;
  wire ant_out_valid;
  wire [511:0] ant_out_data;
  wire [6:0] ant_out_side;

  psu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .ch_tvalid(ch_tvalid),
    .ch_tlast(ch_tlast),
    .ch_tdata(ch_tdata),
    .ch_tuser(ch_tuser),
    .ch_tready(ch_tready),
    .res_tready(res_tready),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tdata(res_tdata),
    .ant_in_valid(ant_in_valid),
    .ant_in_data(ant_in_data),
    .ant_in_side(ant_in_side),
    .ant_out_valid(ant_out_valid),
    .ant_out_data(ant_out_data),
    .ant_out_side(ant_out_side)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Pattern source per chain
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][SHIFT_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  task automatic drive_functional_inputs();
    ch_tvalid = 1'($urandom);
    ch_tlast = 1'($urandom);
    ch_tuser = 8'($urandom);
    for (int word = 0; word < 8; word++) begin
      ch_tdata[word * 32 +: 32] = $urandom;
    end
    res_tready = 1'($urandom);
    ant_in_valid = 1'($urandom);
    ant_in_side = 7'($urandom);
    for (int word = 0; word < 16; word++) begin
      ant_in_data[word * 32 +: 32] = $urandom;
    end
  endtask

  initial begin
    int failed;
    int total;

    // Seed every chain differently
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D5C_0001 ^ (32'(chain + 1) * 32'h9E37_79B9);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_shift: %0d chains, %0d shift cycles of %0.1f ns", CHAINS, SHIFT_CYCLES, PERIOD / 1ns);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin

      // Drive the next bit of each chain and random functional inputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      drive_functional_inputs();

      // Compare each output with the bit sent one chain length earlier
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - CHAIN_LENGTH[chain] + 1;
        if (source < 0) continue;
        expected = sent[chain][source] ^ CHAIN_INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, SHIFT_CYCLES);
      end
    end

    // Report each chain
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
      if (compared[chain] <= CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        failed++;
        $display("scan_shift: chain %0d FAIL: %0d flops, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      end else begin
        $display("scan_shift: chain %0d ok: %0d flops, %0s, %0d bits compared", chain, CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatches");
    end
    $display("scan_shift: PASS, %0d chains, %0d bits compared", CHAINS, total);
    $finish;
  end

endmodule
