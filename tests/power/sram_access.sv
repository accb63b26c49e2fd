// SRAM access count

// Count the clock edges at which a wrapper's macro is enabled
// An enabled edge is one access, read or write, because the wrapper's gate passes the macro clock
// only then.
module psu_sram_access_counter (
  input logic clk,
  input logic request_ce,
  input logic request_we
);

  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (request_ce && request_we) begin
      writes <= writes + 1;
    end
    if (request_ce && !request_we) begin
      reads <= reads + 1;
    end
  end

  final begin
    $display("SRAM_ACCESS %m %0d %0d %0d", cycles, reads, writes);
  end

endmodule

// Run the top-level testbench with a counter in every wrapper
module psu_power_tb;

  psu_tb bench ();

  bind psu_sram psu_sram_access_counter access_counter (
    .clk       (clk),
    .request_ce(request_ce),
    .request_we(request_we)
  );

endmodule
