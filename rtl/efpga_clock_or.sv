// ==========================================================================
// efpga_clock_or.sv: OR of two clocks as a kit cell
// ==========================================================================

module efpga_clock_or (
  input  logic clock_a,
  input  logic clock_b,
  output logic clock
);

  OR2x2_ASAP7_75t_R u_cell (
    .A (clock_a),
    .B (clock_b),
    .Y (clock)
  );

endmodule
