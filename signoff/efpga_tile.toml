# ==========================================================================
# efpga_tile.toml: sign-off configuration of the logic-cluster tile
# ==========================================================================

include  = "signoff/efpga_tile.limits.toml"
design   = "designs/efpga_tile.json"

# Every time-out is tripled. test=logic takes about 36 minutes on the final
# netlist in the simulator, against a limit of 20.
patience = 3

[files]
synth = "build/efpga_tile/synth.v"
def   = "build/efpga_tile/final.def"
gds   = "build/efpga_tile/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "user"
sdc  = ["constraints/efpga_tile.sdc"]

[[mode]]
name = "config"
sdc  = ["constraints/efpga_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efpga_tile.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# Each tile pin meets a top register in the strip or a neighbouring tile
# across a channel of 10 um or less, and a user-clock path across a tile
# edge must fit one cycle of 952 ps. The shares below are the part of the
# period spent outside the tile, so the two sides of each edge add up to
# one period.
#
#   Tracks      The driving tile has a flop, the cluster half of its
#               switch box and the join, 40 % from its clock to the pin.
#               The receiving tile has the 64:1 crossbar output and the
#               flop's bypass, CE or SR logic, 60 % from the pin. The
#               top's input and output registers sit under their tiles
#               and take the same shares.
#   Carry       Fixed path 2 across a tile edge: flop, crossbar, propagate
#               and generate, lookahead and carry select before the pin
#               (55 %), carry-in select, sum select and flop data select
#               after it (45 %).
#   user_rst    From one start-up reset register in the top, buffered to
#               all eight tiles, the upper row over the lower on M7: 40 %.
#   fabric_live The AND of the live flag and the registered user_rst_n,
#               both top registers, buffered to all eight tiles like
#               user_rst: 40 %.
#   Frames      On cfg_clk (4 ns). cfg_frame_in comes from the staging
#               registers or back through the readback mux (50 %).
#               cfg_frame_out also reaches reg_rdata through the readback
#               bypass, whose port budget is 40 % of 4 ns, so the top
#               keeps 60 %.
#   Scan        40 % of the chain's clock, as at the top's tester ports.
#
# Drivers and loads are those of the top's ports: a top buffer or a
# neighbour's output drives a tile pin, and a neighbour's pin and a
# channel's wire load it. In shift mode the same shares apply to the
# 10 ns clocks, which keeps every port at 40 % or more.

[[timing.port]]
name     = ["user_clk", "cfg_clk"]
modes    = ["user", "config", "shift"]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["s_in*", "n_in*", "w_in*", "e_in*"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["s_out*", "n_out*", "w_out*", "e_out*"]
modes      = ["user", "config", "shift"]
output_pct = [0.0, 60.0]
load_ff    = 3.0

[[timing.port]]
name       = ["carry_in"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["carry_out"]
modes      = ["user", "config", "shift"]
output_pct = [0.0, 45.0]
load_ff    = 3.0

[[timing.port]]
name       = ["user_rst"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["fabric_live"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["cfg_frame_in*"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["cfg_frame_out*"]
modes      = ["user", "config", "shift"]
output_pct = [0.0, 60.0]
load_ff    = 3.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3.0

[[timing.port]]
name       = ["*"]
modes      = ["user", "config", "shift"]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 3.0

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
