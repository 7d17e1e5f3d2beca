// ==========================================================================
// efpga_pkg.sv: array sizes shared by tile and top
// ==========================================================================

package efpga_pkg;

  // Array size
  localparam int N_TILES      = 8;
  localparam int N_CLUSTERS   = 4;
  localparam int TRACKS       = 32;

  // Configuration storage
  localparam int SLICE_BITS   = 291;
  localparam int XBAR_OUTPUTS = 71;
  localparam int XBAR_BITS    = 6 * XBAR_OUTPUTS;
  localparam int SBOX_BITS    = 3 * 4 * TRACKS;
  localparam int CLUSTER_BITS = 2 * SLICE_BITS + XBAR_BITS + SBOX_BITS + 3;
  localparam int CFG_BITS     = N_CLUSTERS * CLUSTER_BITS;
  localparam int FRAME_BITS   = 32;
  localparam int CHAIN_DEPTH  = (CFG_BITS + FRAME_BITS - 1) / FRAME_BITS;

  // Test
  localparam int SCAN_CHAINS  = 8;

endpackage
