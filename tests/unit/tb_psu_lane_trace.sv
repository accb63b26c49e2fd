// Lane replay of an equivalence checker's counterexample
//
// Drives psu_lane, edge by edge, with the control inputs that tests/unit/lane_trace.py took from the
// checker's waves (+inputs=FILE, one line a rising edge of clk), with zeros on the data buses, and
// holds every result that the lane delivers to the list in +results=FILE: one line a result,
// "EDGE IDLE INDEX TAG" in decimal, EDGE being the number of the edge that loads the result into the
// hold register (the QR's done strobe, outside reset), with the identity that the ports then show. The
// list is the frozen RTL's own on these inputs, as the checker's golden gives it; +record prints the
// lines of the list instead of checking them.
//
// Free inputs break the lane's contract with the sequencer and the selector (short resets, groups
// started within a group, anchors at any time), so the lane's contract assertions are left out here
// (the script builds the bench with SYNTHESIS defined); the contract is held by tb_psu_lane.

module tb_psu_lane_trace;

  localparam int MAX_EDGES = 16384;
  localparam int MAX_RESULTS = 64;

  logic         clk = 1'b0;
  logic         rst;
  logic         grp_start;
  logic         grp_idle;
  logic [5:0]   grp_index;
  logic [1:0]   grp_tag;
  logic [1:0]   grp_frac;
  logic [127:0] ch_word = '0;
  logic         ch_word_load;
  logic [511:0] anc_data = '0;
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

  logic [16:0]  inputs [MAX_EDGES];
  int           want_edge [MAX_RESULTS];
  int           want_idle [MAX_RESULTS];
  int           want_index [MAX_RESULTS];
  int           want_tag [MAX_RESULTS];
  int           wanted = 0;
  int           edges = 0;
  int           received = 0;
  int           errors = 0;
  logic         record = 1'b0;
  logic         arriving;

  psu_lane dut (.*);

  initial begin
    string inputs_file;
    string results_file;
    int    handle;
    int    count;
    int    edge_number;
    int    idle;
    int    index;
    int    tag;

    if (!$value$plusargs("inputs=%s", inputs_file)) begin
      $fatal(1, "tb_psu_lane_trace: FAIL, no +inputs=FILE");
    end
    record = $test$plusargs("record");
    handle = $fopen(inputs_file, "r");
    if (handle == 0) begin
      $fatal(1, "tb_psu_lane_trace: FAIL, cannot read %s", inputs_file);
    end
    while (edges < MAX_EDGES && $fscanf(handle, "%h\n", inputs[edges]) == 1) begin
      edges++;
    end
    $fclose(handle);
    if (!record) begin
      if (!$value$plusargs("results=%s", results_file)) begin
        $fatal(1, "tb_psu_lane_trace: FAIL, no +results=FILE");
      end
      handle = $fopen(results_file, "r");
      if (handle == 0) begin
        $fatal(1, "tb_psu_lane_trace: FAIL, cannot read %s", results_file);
      end
      while (wanted < MAX_RESULTS) begin
        count = $fscanf(handle, "%d %d %d %d\n", edge_number, idle, index, tag);
        if (count != 4) begin
          break;
        end
        want_edge[wanted]  = edge_number;
        want_idle[wanted]  = idle;
        want_index[wanted] = index;
        want_tag[wanted]   = tag;
        wanted++;
      end
      $fclose(handle);
    end
    $display("tb_psu_lane_trace: %0d edges from %s, %0d results expected", edges, inputs_file, wanted);

    // Apply each edge's inputs half a cycle before it, and read the results half a cycle after
    for (int n = 0; n < edges; n++) begin
      {rst, grp_start, grp_idle, grp_index, grp_tag, grp_frac, ch_word_load, anc_load_lo, anc_load_hi,
       res_take} = inputs[n];
      #1 arriving = dut.qr_done === 1'b1 && !rst;
      clk = 1'b1;
      #1 clk = 1'b0;
      if (arriving) begin
        if (record) begin
          $display("%0d %0d %0d %0d", n, res_idle, res_index, res_tag);
        end else if (received >= wanted) begin
          $display("FAIL: result %0d after edge %0d (idle %0d index %0d tag %0d) is not in the list", received, n,
                   res_idle, res_index, res_tag);
          errors++;
        end else if (n != want_edge[received] || res_idle !== 1'(want_idle[received])
                     || res_index !== 6'(want_index[received]) || res_tag !== 2'(want_tag[received])) begin
          $display("FAIL: result %0d after edge %0d (idle %0d index %0d tag %0d), expected after edge %0d (idle %0d index %0d tag %0d)",
                   received, n, res_idle, res_index, res_tag, want_edge[received], want_idle[received],
                   want_index[received], want_tag[received]);
          errors++;
        end else begin
          $display("- result %0d after edge %0d: idle %0d index %0d tag %0d", received, n, res_idle, res_index,
                   res_tag);
        end
        received++;
      end
    end

    if (record) begin
      $display("tb_psu_lane_trace: recorded %0d results", received);
    end else begin
      if (received < wanted) begin
        $display("FAIL: %0d of %0d results arrived; the first missing one is due after edge %0d (index %0d tag %0d)",
                 received, wanted, want_edge[received], want_index[received], want_tag[received]);
        errors++;
      end
      if (errors == 0) begin
        $display("tb_psu_lane_trace: PASS (%0d results over %0d edges)", received, edges);
      end else begin
        $display("tb_psu_lane_trace: FAIL (%0d errors)", errors);
      end
    end
    $finish;
  end

endmodule
