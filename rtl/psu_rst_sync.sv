// Core reset synchronizer

module psu_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_async_n
);

  // Assert asynchronously, release after two clk edges
  logic rst_sync_stage1;
  logic rst_sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_sync_stage1 <= 1'b0;
      rst_sync_stage2 <= 1'b0;
    end else begin
      rst_sync_stage1 <= 1'b1;
      rst_sync_stage2 <= rst_sync_stage1;
    end
  end

  // Take the reset from the pin in scan modes, so that the tester controls it
  // This is an OR and not a mux. A low rst_n has already cleared stage 2, so both give the same
  // reset, but synthesis builds the mux with its consensus term, which keeps an arc from rst_n to
  // the core reset while test_mode is low and makes every core register a reset crossing.
  assign rst_async_n = rst_sync_stage2 | (test_mode & rst_n);
  assign rst = !rst_async_n;

endmodule
