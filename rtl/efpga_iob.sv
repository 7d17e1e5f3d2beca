// ==========================================================================
// efpga_iob.sv: user port input and output registers
// ==========================================================================

module efpga_iob (
  input  logic         clock,
  input  logic         user_rst_n,
  input  logic         output_clear,

  // User ports
  input  logic [127:0] user_in,
  output logic [127:0] user_out,

  // South edge of the bottom row
  output logic [127:0] south_in,
  input  logic [127:0] south_out
);

  // The kit's flops have only QN, so both registers store the complement,
  // and QN drives the tiles and the ports with no inverter behind it
  logic [127:0] input_inverted;
  logic [127:0] output_inverted;

  // Input registers
  always_ff @(posedge clock) begin
    if (!user_rst_n) begin
      input_inverted <= '1;
    end else begin
      input_inverted <= ~user_in;
    end
  end

  // Output registers
  always_ff @(posedge clock) begin
    if (output_clear) begin
      output_inverted <= '1;
    end else begin
      output_inverted <= ~south_out;
    end
  end

  assign south_in = ~input_inverted;
  assign user_out = ~output_inverted;

endmodule
