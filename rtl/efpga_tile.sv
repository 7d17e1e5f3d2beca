// ==========================================================================
// efpga_tile.sv: logic-cluster tile with configuration chains
// ==========================================================================

module efpga_tile
  import efpga_pkg::*;
(
  input  logic                           user_clk,
  input  logic                           cfg_clk,
  input  logic                           user_rst,
  input  logic                           fabric_live,
  input  logic [FRAME_BITS-1:0]          cfg_frame_in,
  output logic [FRAME_BITS-1:0]          cfg_frame_out,
  input  logic                           carry_in,
  output logic                           carry_out,
  input  logic [TRACKS-1:0]              s_in,
  input  logic [TRACKS-1:0]              n_in,
  output logic [TRACKS-1:0]              s_out,
  output logic [TRACKS-1:0]              n_out,
  input  logic [TRACKS*N_CLUSTERS-1:0]   w_in,
  input  logic [TRACKS*N_CLUSTERS-1:0]   e_in,
  output logic [TRACKS*N_CLUSTERS-1:0]   w_out,
  output logic [TRACKS*N_CLUSTERS-1:0]   e_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  localparam int SOUTH = 0;
  localparam int EAST  = 1;
  localparam int NORTH = 2;
  localparam int WEST  = 3;

  // ==========================================================================
  // Configuration chains
  // ==========================================================================

  // On a shift every tile bit b loads bit b + 32 and the last frame loads
  // cfg_frame_in, so chain_next is the chain moved down by one frame. The
  // chain holds each bit in its stored form: frames 1, 3, 5 and so on are
  // stored inverted (efpga_pkg), so a bit moving one frame down changes its
  // form, and the shift takes each flop's inverted output as it is. The
  // tile's frame ports carry true values: the frame entering at the last
  // frame and the frame leaving from frame 0 take the form of their frame.
  localparam logic [CHAIN_BITS-1:0] INVERTED = stored_inverted(0);

  logic [CHAIN_BITS-1:0] chain;
  logic [CHAIN_BITS-1:0] chain_next;

  assign chain_next    = {cfg_frame_in ^ INVERTED[CHAIN_BITS-1 -: FRAME_BITS],
                          ~chain[CHAIN_BITS-1:FRAME_BITS]};
  assign cfg_frame_out = chain[FRAME_BITS-1:0] ^ INVERTED[FRAME_BITS-1:0];

  if (CHAIN_BITS > CFG_BITS) begin : gen_padding
    logic [CHAIN_BITS-1:CFG_BITS] padding;

    always_ff @(posedge cfg_clk) begin
      padding <= chain_next[CHAIN_BITS-1:CFG_BITS];
    end

    assign chain[CHAIN_BITS-1:CFG_BITS] = padding;
  end

  // ==========================================================================
  // Cluster column
  // ==========================================================================

  logic [N_CLUSTERS-1:0][3:0][TRACKS-1:0] incoming;
  logic [N_CLUSTERS-1:0][3:0][TRACKS-1:0] outgoing;
  logic [N_CLUSTERS:0]                    carry;

  assign carry[0] = carry_in;

  // The last slice also reads the carry that leaves the tile, so the port
  // gets a buffer of its own, named alike in the RTL and every netlist.
  efpga_port_buffer u_carry_out_buffer (
    .data     (carry[N_CLUSTERS]),
    .buffered (carry_out)
  );

  for (genvar c = 0; c < N_CLUSTERS; c++) begin : gen_cluster
    if (c == 0) begin : gen_south_edge
      assign incoming[c][SOUTH] = s_in;
    end else begin : gen_south_cluster
      assign incoming[c][SOUTH] = outgoing[c-1][NORTH];
    end

    if (c == N_CLUSTERS - 1) begin : gen_north_edge
      assign incoming[c][NORTH] = n_in;
    end else begin : gen_north_cluster
      assign incoming[c][NORTH] = outgoing[c+1][SOUTH];
    end

    assign incoming[c][EAST] = e_in[TRACKS*c +: TRACKS];
    assign incoming[c][WEST] = w_in[TRACKS*c +: TRACKS];

    // Every ring of switch boxes crosses a tile's east or west edge, since
    // a tile is one column. Holding these wires while the fabric is held
    // stops a ring formed by a partial configuration from carrying a pulse.
    for (genvar i = 0; i < TRACKS; i++) begin : gen_edge
      efpga_hold_gate u_east_gate (
        .data        (outgoing[c][EAST][i]),
        .fabric_live (fabric_live),
        .held        (e_out[TRACKS*c + i])
      );

      efpga_hold_gate u_west_gate (
        .data        (outgoing[c][WEST][i]),
        .fabric_live (fabric_live),
        .held        (w_out[TRACKS*c + i])
      );
    end

    efpga_cluster #(
      .CHAIN_BASE (CLUSTER_BITS * c)
    ) u_cluster (
      .user_clk    (user_clk),
      .cfg_clk     (cfg_clk),
      .user_rst    (user_rst),
      .fabric_live (fabric_live),
      .test_mode   (test_mode),
      .config_next (chain_next[CLUSTER_BITS*c +: CLUSTER_BITS]),
      .config_bits (chain[CLUSTER_BITS*c +: CLUSTER_BITS]),
      .carry_in    (carry[c]),
      .carry_out   (carry[c+1]),
      .incoming    (incoming[c]),
      .outgoing    (outgoing[c])
    );
  end

  assign s_out = outgoing[0][SOUTH];
  assign n_out = outgoing[N_CLUSTERS-1][NORTH];

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis, which rewires these outputs
  assign scan_out = '0;

endmodule
