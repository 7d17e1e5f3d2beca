// ==========================================================================
// efpga_sbox.sv: cluster switch box
// ==========================================================================

module efpga_sbox
  import efpga_pkg::*;
#(
  parameter int CHAIN_BASE = 0
) (
  input  logic                   cfg_clk,
  input  logic [SBOX_BITS-1:0]   config_next,
  output logic [SBOX_BITS-1:0]   config_bits,
  input  logic [3:0][TRACKS-1:0] incoming,
  input  logic [23:0]            cluster_outputs,
  output logic [3:0][TRACKS-1:0] outgoing
);

  // ==========================================================================
  // Selects
  // ==========================================================================

  logic [3:0][TRACKS-1:0][2:0] select;

  localparam logic [CHAIN_BITS-1:0] INVERTED = stored_inverted(CHAIN_BASE);

  logic [SBOX_BITS-1:0] select_stored;

  always_ff @(posedge cfg_clk) begin
    select_stored <= config_next;
  end

  assign config_bits = select_stored;
  assign select      = select_stored ^ INVERTED[SBOX_BITS-1:0];

  // ==========================================================================
  // Outgoing wires
  // ==========================================================================

  for (genvar d = 0; d < 4; d++) begin : gen_side
    for (genvar i = 0; i < TRACKS; i++) begin : gen_wire
      logic [2:0] value;

      // Both halves are kept as written, so that synthesis cannot move
      // cluster terms onto the join's track pin, whose arc is disabled.
      (* keep *) logic track_half;
      (* keep *) logic cluster_half;

      assign value = select[d][i];

      always_comb begin
        case (value)
          3'd0:    track_half = incoming[(d + 1) % 4][i];
          3'd1:    track_half = incoming[(d + 2) % 4][i];
          3'd2:    track_half = incoming[(d + 3) % 4][i];
          default: track_half = 1'b0;
        endcase
      end

      // Kept one-hot picks hold the static value off the timed path from
      // the cluster outputs
      (* keep *) logic [2:0] pick;

      assign pick = {value == 3'd5, value == 3'd4, value == 3'd3};

      assign cluster_half = (pick[0] & cluster_outputs[i % 24])
                          | (pick[1] & cluster_outputs[(i + 8) % 24])
                          | (pick[2] & cluster_outputs[(i + 16) % 24]);

      efpga_or_join u_sbox_join (
        .track_half   (track_half),
        .cluster_half (cluster_half),
        .joined       (outgoing[d][i])
      );
    end
  end

endmodule
