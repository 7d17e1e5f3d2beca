// ==========================================================================
// efpga_cluster.sv: logic cluster with two slices and routing
// ==========================================================================

module efpga_cluster
  import efpga_pkg::*;
#(
  parameter int CHAIN_BASE = 0
) (
  input  logic                    user_clk,
  input  logic                    cfg_clk,
  input  logic                    user_rst,
  input  logic                    fabric_live,
  input  logic                    test_mode,
  input  logic [CLUSTER_BITS-1:0] config_next,
  output logic [CLUSTER_BITS-1:0] config_bits,
  input  logic                    carry_in,
  output logic                    carry_out,
  input  logic [3:0][TRACKS-1:0]  incoming,
  // Routing loops close through the hold gates by design
  // verilator lint_off UNOPTFLAT
  output logic [3:0][TRACKS-1:0]  outgoing
  // verilator lint_on UNOPTFLAT
);

  // ==========================================================================
  // Configuration layout
  // ==========================================================================

  localparam int XBAR_OFFSET   = 2 * SLICE_BITS;
  localparam int SBOX_OFFSET   = XBAR_OFFSET + XBAR_BITS;
  localparam int ENABLE_OFFSET = SBOX_OFFSET + SBOX_BITS;
  localparam int MODE_OFFSET   = ENABLE_OFFSET + 1;

  localparam logic [CHAIN_BITS-1:0] INVERTED = stored_inverted(CHAIN_BASE);

  logic       cluster_enable;
  logic [1:0] memory_mode;
  logic       enable_stored;
  logic [1:0] mode_stored;

  always_ff @(posedge cfg_clk) begin
    enable_stored <= config_next[ENABLE_OFFSET];
    mode_stored   <= config_next[MODE_OFFSET +: 2];
  end

  assign config_bits[ENABLE_OFFSET]    = enable_stored;
  assign config_bits[MODE_OFFSET +: 2] = mode_stored;
  assign cluster_enable = enable_stored ^ INVERTED[ENABLE_OFFSET];
  assign memory_mode    = mode_stored ^ INVERTED[MODE_OFFSET +: 2];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic [XBAR_OUTPUTS-1:0] routed;
  logic                    cluster_clock;
  logic                    memory_write;
  logic                    memory_user_clock;
  logic                    memory_clock;
  logic [1:0]              table_clock;

  efpga_clock_gate u_cluster_gate (
    .clock       (user_clk),
    .enable      (cluster_enable),
    .test_enable (test_mode),
    .gated_clock (cluster_clock)
  );

  assign memory_write = routed[XBAR_OUTPUTS-1]
                      & (memory_mode inside {2'd1, 2'd2})
                      & fabric_live
                      & ~user_rst
                      & ~test_mode;

  efpga_clock_gate u_memory_gate (
    .clock       (cluster_clock),
    .enable      (memory_write),
    .test_enable (1'b0),
    .gated_clock (memory_user_clock)
  );

  // The top never runs cfg_clk and the user clock into a tile together, and
  // both gated clocks idle low, so a plain OR merges them without glitches.
  efpga_clock_or u_memory_clock_or (
    .clock_a (cfg_clk),
    .clock_b (memory_user_clock),
    .clock   (memory_clock)
  );

  assign table_clock = {cfg_clk, memory_clock};

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [1:0][7:0]      registered;
  logic [1:0][1:0][7:0] registered_feedback;
  logic [1:0][3:0]      combinational;
  logic [2:0]           carry;
  logic [23:0]          cluster_outputs;
  logic [1:0][23:0]     feedback;

  assign carry[0]  = carry_in;
  assign carry_out = carry[2];

  for (genvar s = 0; s < 2; s++) begin : gen_slice
    localparam int ROUTED = 35 * s;

    efpga_slice #(
      .MEM        (s == 0),
      .CHAIN_BASE (CHAIN_BASE + SLICE_BITS * s)
    ) u_slice (
      .cfg_clk             (cfg_clk),
      .user_clock          (cluster_clock),
      .table_clock         (table_clock[s]),
      .user_rst            (user_rst),
      .fabric_live         (fabric_live),
      .memory_mode         (memory_mode),
      .config_next         (config_next[SLICE_BITS*s +: SLICE_BITS]),
      .config_bits         (config_bits[SLICE_BITS*s +: SLICE_BITS]),
      .lut_inputs          (routed[ROUTED +: 24]),
      .bypass              (routed[ROUTED + 24 +: 8]),
      .clock_enable        (routed[ROUTED + 32]),
      .set_reset           (routed[ROUTED + 33]),
      .routed_carry_in     (routed[ROUTED + 34]),
      .chain_carry_in      (carry[s]),
      .carry_out           (carry[s + 1]),
      .registered          (registered[s]),
      .registered_feedback (registered_feedback[s]),
      .combinational       (combinational[s])
    );
  end

  // The switch box reads the slices' flops and the crossbar their copies,
  // one for the outputs of each slice
  assign cluster_outputs = {combinational, registered};

  for (genvar s = 0; s < 2; s++) begin : gen_feedback
    assign feedback[s] = {combinational, registered_feedback[1][s], registered_feedback[0][s]};
  end

  // ==========================================================================
  // Routing
  // ==========================================================================

  efpga_xbar #(
    .CHAIN_BASE (CHAIN_BASE + XBAR_OFFSET)
  ) u_xbar (
    .cfg_clk         (cfg_clk),
    .config_next     (config_next[XBAR_OFFSET +: XBAR_BITS]),
    .config_bits     (config_bits[XBAR_OFFSET +: XBAR_BITS]),
    .incoming        (incoming),
    .cluster_outputs (feedback),
    .routed          (routed)
  );

  efpga_sbox #(
    .CHAIN_BASE (CHAIN_BASE + SBOX_OFFSET)
  ) u_sbox (
    .cfg_clk         (cfg_clk),
    .config_next     (config_next[SBOX_OFFSET +: SBOX_BITS]),
    .config_bits     (config_bits[SBOX_OFFSET +: SBOX_BITS]),
    .incoming        (incoming),
    .cluster_outputs (cluster_outputs),
    .outgoing        (outgoing)
  );

endmodule
