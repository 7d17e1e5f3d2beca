# ==========================================================================
# efpga_tile.common.toml: the tile's sign-off settings that every speed
# grade shares, included by each grade's configuration
# ==========================================================================

# Every time-out is tripled. test=logic takes about 36 minutes on the final
# netlist in the simulator, against a limit of 20.
patience = 3

# ==========================================================================
# Crossings
# ==========================================================================

# The memory slice's bits run on the OR of cfg_clk and a gated user clock.
# The top never runs both clocks into a tile: in user mode cfg_clk is
# stopped at the tile root, so the bits are read, written and shifted on
# the user clock, and reach the chain's outputs only as static data for the
# next readback; in config and shift modes the user side of the OR is gated
# off and the bits shift in the chain.
[[crossing]]
scheme = "other"
from   = ["gen_cluster*.u_cluster.gen_slice[0].u_slice.table_stored"]
reason = "memory bits take the user clock alone in user mode and cfg_clk alone while the chains shift, so their paths to the chain's outputs are read only after a mode change"

# Track inputs and user_rst reach the memory bits' write data and enables.
# In config mode the tile's user_rst is high and fabric_live low, which
# closes the memory gate and selects the chain as the bits' data.
[[crossing]]
scheme = "other"
from   = ["w_in", "e_in", "s_in", "n_in", "user_rst"]
to     = ["gen_cluster*.u_cluster.gen_slice[0].u_slice.table_stored"]
modes  = ["config"]
reason = "in config mode the memory gate is closed and the bits load from the chain on cfg_clk, so track data never reaches them"

[[crossing]]
scheme = "static"
from   = ["gen_cluster*.u_cluster.u_xbar.select_stored", "gen_cluster*.u_cluster.u_sbox.select_stored", "gen_cluster*.u_cluster.gen_slice*.u_slice.control_stored", "gen_cluster*.u_cluster.enable_stored"]
reason = "configuration bits change only while the top holds every tile's user clock stopped at its root, and stay static through user mode"

# ==========================================================================
# Structure
# ==========================================================================

# Fabric routes can close combinational loops in the netlist. Every loop
# inside a tile passes through a hold gate (break point 2), since with the
# hold gates cut the timer finds none.
[[allow]]
what   = "loop"
names  = ["*.u_hold_gate.u_cell"]
reason = "programmable routing forms loops by construction; each passes a hold gate, and the configuration model refuses a bitstream that closes one"

# ==========================================================================
# Netlist simulation
# ==========================================================================

# From a random start the configuration bits can close fabric loops, which
# never settle with cells of no delay. Each loop in a tile passes a hold
# gate and each ring across tiles an edge gate, so these take a delay, and
# such a loop runs as a ring until the configuration or fabric_live opens
# it.
[sim]
delay_ps = {"*.u_hold_gate.u_cell" = 20, "*.u_east_gate.u_cell" = 20, "*.u_west_gate.u_cell" = 20}

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ==========================================================================
# Power
# ==========================================================================

# Tile power is that of u_tile_1, an interior tile, over the virus window
# of the workload run.
[power]
mode     = "user"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
