// ==========================================================================
// efpga_xbar.sv: cluster input crossbar
// ==========================================================================

module efpga_xbar
  import efpga_pkg::*;
#(
  parameter int CHAIN_BASE = 0
) (
  input  logic                    cfg_clk,
  input  logic [XBAR_BITS-1:0]    config_next,
  output logic [XBAR_BITS-1:0]    config_bits,
  input  logic [3:0][TRACKS-1:0]  incoming,
  input  logic [1:0][23:0]        cluster_outputs,
  output logic [XBAR_OUTPUTS-1:0] routed
);

  localparam int TRACK_INPUTS = 40;

  // ==========================================================================
  // Selects
  // ==========================================================================

  logic [XBAR_OUTPUTS-1:0][5:0] select;

  localparam logic [CHAIN_BITS-1:0] INVERTED = stored_inverted(CHAIN_BASE);

  logic [XBAR_BITS-1:0] select_stored;

  always_ff @(posedge cfg_clk) begin
    select_stored <= config_next;
  end

  assign config_bits = select_stored;
  assign select      = select_stored ^ INVERTED[XBAR_BITS-1:0];

  // ==========================================================================
  // Sources
  // ==========================================================================

  logic [TRACK_INPUTS-1:0] tracks;

  // Ten wires from each side
  for (genvar t = 0; t < TRACK_INPUTS; t++) begin : gen_track
    assign tracks[t] = incoming[t / 10][3 * (t % 10) + t / 10];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Every output is an AND-OR of its sources under one-hot select lines,
  // first along each group of eight sources and then across the groups.
  // Groups 0 to 4 hold the tracks and groups 5 to 7 cluster outputs 0 to
  // 23. The selects are static in user mode, so the decode stays off the
  // timed paths. The lines and group terms are kept, so that synthesis
  // does not fold the selects back into deep mux chains.
  for (genvar o = 0; o < XBAR_OUTPUTS; o++) begin : gen_output
    localparam bit LUT_INPUT = (o < 70) && ((o % 35) < 24);
    localparam int SLICE     = (o < 35) ? 0 : 1;

    logic [7:0][7:0] sources;

    (* keep *) logic [7:0] low_select;
    (* keep *) logic [7:0] group_select;
    (* keep *) logic [7:0] group_term;

    // Each slice's outputs read their own copy of the cluster outputs
    assign sources = {cluster_outputs[SLICE], tracks};

    assign low_select   = 8'd1 << select[o][2:0];
    assign group_select = 8'd1 << select[o][5:3];

    for (genvar g = 0; g < 8; g++) begin : gen_group
      assign group_term[g] = |(sources[g] & low_select);
    end

    if (LUT_INPUT) begin : gen_join
      // Both halves are kept as written, so that synthesis cannot move
      // cluster terms onto the join's track pin, whose arc is disabled.
      (* keep *) logic track_half;
      (* keep *) logic cluster_half;

      assign track_half   = |(group_term[4:0] & group_select[4:0]);
      assign cluster_half = |(group_term[7:5] & group_select[7:5]);

      efpga_or_join u_lut_join (
        .track_half   (track_half),
        .cluster_half (cluster_half),
        .joined       (routed[o])
      );
    end else begin : gen_control
      // Bypass, CE, SR, carry-in and WE are timed from the tracks as well,
      // so their eight groups join in two kept halves.
      (* keep *) logic [1:0] half;

      assign half[0]   = |(group_term[3:0] & group_select[3:0]);
      assign half[1]   = |(group_term[7:4] & group_select[7:4]);
      assign routed[o] = |half;
    end
  end

endmodule
