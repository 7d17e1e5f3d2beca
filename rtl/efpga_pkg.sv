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
  localparam int CHAIN_BITS   = FRAME_BITS * CHAIN_DEPTH;

  // The kit's flops have only an inverted output, so the chain stores the
  // bits of odd frames inverted: each shift then takes a flop's output as
  // it is. Bit b of a unit whose first bit is chain bit BASE is stored
  // inverted where stored_inverted(BASE)[b] is set.
  function automatic logic [CHAIN_BITS-1:0] stored_inverted(int base);
    for (int b = 0; b < CHAIN_BITS; b++) begin
      stored_inverted[b] = ((base + b) / FRAME_BITS) % 2 == 1;
    end
  endfunction

  // Test
  localparam int SCAN_CHAINS  = 8;

endpackage
