// ==========================================================================
// efpga_sync.sv: two-flop level synchronizer
// ==========================================================================

module efpga_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic capture;
  logic stable;

  // No reset here. The source's own reset clears the level within two edges.
  always_ff @(posedge clock) begin
    capture <= data_in;
    stable  <= capture;
  end

  assign data_out = stable;

endmodule
