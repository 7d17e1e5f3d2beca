// ==========================================================================
// loop_cells.sv: break-point cells with delay for netlist simulation
// ==========================================================================

// Every fabric loop passes through a hold gate or an edge gate, both AND2
// cells. From a random start the configuration can close a loop, which
// never settles without delay, so the cell takes 20 ps.

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign #0.020 Y = A & B;
endmodule
