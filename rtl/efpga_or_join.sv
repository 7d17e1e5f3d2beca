// ==========================================================================
// efpga_or_join.sv: OR join of track and cluster halves
// ==========================================================================

module efpga_or_join (
  input  logic track_half,
  input  logic cluster_half,
  output logic joined
);

  // Track half on pin A, so that its arc can be disabled alone
  OR2x2_ASAP7_75t_R u_cell (
    .A (track_half),
    .B (cluster_half),
    .Y (joined)
  );

endmodule
