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

  logic [127:0] input_register;
  logic [127:0] output_register;

  // Input registers
  always_ff @(posedge clock) begin
    if (!user_rst_n) begin
      input_register <= '0;
    end else begin
      input_register <= user_in;
    end
  end

  // Output registers
  always_ff @(posedge clock) begin
    if (output_clear) begin
      output_register <= '0;
    end else begin
      output_register <= south_out;
    end
  end

  assign south_in = input_register;
  assign user_out = output_register;

endmodule
