// ==========================================================================
// efpga_hold_gate.sv: fabric output held low until live
// ==========================================================================

module efpga_hold_gate (
  input  logic data,
  input  logic fabric_live,
  // verilator lint_off UNOPTFLAT
  output logic held
  // verilator lint_on UNOPTFLAT
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (data),
    .B (fabric_live),
    .Y (held)
  );

endmodule
