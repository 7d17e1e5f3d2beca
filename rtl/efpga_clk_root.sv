// ==========================================================================
// efpga_clk_root.sv: tile clock gates, mode register, start-up reset
// ==========================================================================

module efpga_clk_root
  import efpga_pkg::*;
(
  input  logic               user_clk,
  input  logic               cfg_clk,
  input  logic               user_rst_n,
  input  logic               cfg_rst_n,
  input  logic               test_mode,

  // Mode handshake
  input  logic               user_request,
  input  logic [N_TILES-1:0] tile_enable_request,
  output logic               live,

  // Configuration shift
  input  logic               shift_enable,

  // Tile clocks and controls
  output logic [N_TILES-1:0] tile_user_clk,
  output logic [N_TILES-1:0] tile_cfg_clk,
  output logic               user_rst,
  output logic               fabric_live,
  output logic               output_clear
);

  // --------------------------------------------------------------------------
  // Mode register
  // --------------------------------------------------------------------------

  logic               request;
  logic [N_TILES-1:0] tile_enable;

  efpga_sync u_sync_request (
    .clock    (user_clk),
    .data_in  (user_request),
    .data_out (request)
  );

  // The tile enables cross unsynchronized. They were written together with
  // the request and have been stable for at least one user cycle when the
  // synchronized request loads them.
  always_ff @(posedge user_clk) begin
    if (!request) begin
      live        <= 1'b0;
      tile_enable <= '0;
    end else if (!live) begin
      live        <= 1'b1;
      tile_enable <= tile_enable_request;
    end
  end

  // --------------------------------------------------------------------------
  // Start-up reset
  // --------------------------------------------------------------------------

  logic live_previous;
  logic reset_released;
  logic start_reset;

  always_ff @(posedge user_clk) begin
    live_previous  <= live;
    reset_released <= user_rst_n;
  end

  // With live rising at edge T, the register is high after T and T+1, so the
  // tiles load their initial values on their first two gated edges. The
  // request term raises it on the edge at which live falls, so the output
  // registers never load on the last edge of user mode. After a user reset
  // it stays high for one edge more than the port, while fabric_live rises.
  assign start_reset = ~request | ~live | ~live_previous | ~user_rst_n | ~reset_released;

  always_ff @(posedge user_clk) begin
    user_rst <= start_reset;
  end

  // The live flag and the registered reset have no reset value, so the two
  // reset levels together also hold the fabric, from power-up and before
  // any clock edge. The level is high whenever user_rst_n is high, so it can
  // lower fabric_live only in the cycle before an edge that samples
  // user_rst_n low, from which reset_released holds the fabric anyway.
  logic reset_level;

  efpga_reset_hold u_reset_hold (
    .cfg_rst_n    (cfg_rst_n),
    .user_rst_n   (user_rst_n),
    .any_released (reset_level)
  );

  // Apart from the reset level, built from registers only, so that no port
  // reaches the tiles' hold gates and memory write gates within the cycle
  assign output_clear = start_reset;
  assign fabric_live  = live & reset_released & reset_level & ~test_mode;

  // The timing of fabric_live's release is not checked, so it must rise
  // while the tiles' user_rst still holds the slice flops
  release_under_reset : assert property (@(posedge user_clk) $rose(fabric_live) |-> user_rst);

  // --------------------------------------------------------------------------
  // Tile clock gates
  // --------------------------------------------------------------------------

  for (genvar tile = 0; tile < N_TILES; tile++) begin : gen_tile
    efpga_clock_gate u_user_gate (
      .clock       (user_clk),
      .enable      (tile_enable[tile]),
      .test_enable (test_mode),
      .gated_clock (tile_user_clk[tile])
    );

    efpga_clock_gate u_cfg_gate (
      .clock       (cfg_clk),
      .enable      (shift_enable),
      .test_enable (test_mode),
      .gated_clock (tile_cfg_clk[tile])
    );
  end

endmodule
