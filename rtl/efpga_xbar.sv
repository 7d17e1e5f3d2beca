// ==========================================================================
// efpga_xbar.sv: cluster input crossbar
// ==========================================================================

module efpga_xbar
  import efpga_pkg::*;
(
  input  logic                    cfg_clk,
  input  logic [XBAR_BITS-1:0]    config_next,
  output logic [XBAR_BITS-1:0]    config_bits,
  input  logic [3:0][TRACKS-1:0]  incoming,
  input  logic [23:0]             cluster_outputs,
  output logic [XBAR_OUTPUTS-1:0] routed
);

  localparam int TRACK_INPUTS = 40;

  // ==========================================================================
  // Selects
  // ==========================================================================

  logic [XBAR_OUTPUTS-1:0][5:0] select;

  always_ff @(posedge cfg_clk) begin
    select <= config_next;
  end

  assign config_bits = select;

  // ==========================================================================
  // Sources
  // ==========================================================================

  logic [TRACK_INPUTS-1:0] tracks;
  logic [63:0]             sources;

  // Ten wires from each side
  for (genvar t = 0; t < TRACK_INPUTS; t++) begin : gen_track
    assign tracks[t] = incoming[t / 10][3 * (t % 10) + t / 10];
  end

  assign sources = {cluster_outputs, tracks};

  // ==========================================================================
  // Outputs
  // ==========================================================================

  for (genvar o = 0; o < XBAR_OUTPUTS; o++) begin : gen_output
    if (o < 70 && (o % 35) < 24) begin : gen_join
      // Both halves are kept as written, so that synthesis cannot move
      // cluster terms onto the join's track pin, whose arc is disabled.
      (* keep *) logic track_half;
      (* keep *) logic cluster_half;

      assign track_half = (select[o] < 6'(TRACK_INPUTS)) ? sources[select[o]] : 1'b0;

      // Selects 40 to 63 are 101xxx, 110xxx and 111xxx, so the cluster half
      // is three 8:1 muxes and an AND-OR to keep fixed path 1 short.
      assign cluster_half = ((select[o][5:3] == 3'd5) & cluster_outputs[{2'd0, select[o][2:0]}])
                          | ((select[o][5:3] == 3'd6) & cluster_outputs[{2'd1, select[o][2:0]}])
                          | ((select[o][5:3] == 3'd7) & cluster_outputs[{2'd2, select[o][2:0]}]);

      efpga_or_join u_lut_join (
        .track_half   (track_half),
        .cluster_half (cluster_half),
        .joined       (routed[o])
      );
    end else begin : gen_control
      // Bypass, CE, SR, carry-in and WE stay one 64:1 mux, because their
      // arcs from the tracks are timed.
      assign routed[o] = sources[select[o]];
    end
  end

endmodule
