// ==========================================================================
// efpga_carry_select.sv: slice carry-out select as one AO21
// ==========================================================================

module efpga_carry_select (
  input  logic carry_in,
  input  logic carry_one,
  input  logic carry_zero,
  output logic carry_out
);

  // Carry-in on pin A1, so that the arc from carry-in can be disabled alone
  AO21x1_ASAP7_75t_R u_cell (
    .A1 (carry_in),
    .A2 (carry_one),
    .B  (carry_zero),
    .Y  (carry_out)
  );

endmodule
