// ==========================================================================
// efpga_reset_hold.sv: OR of the two reset levels
// ==========================================================================

module efpga_reset_hold (
  input  logic cfg_rst_n,
  input  logic user_rst_n,
  output logic any_released
);

  OR2x2_ASAP7_75t_R u_cell (
    .A (cfg_rst_n),
    .B (user_rst_n),
    .Y (any_released)
  );

endmodule
