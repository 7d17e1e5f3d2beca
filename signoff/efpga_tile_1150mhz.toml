# ==========================================================================
# efpga_tile_1150mhz.toml: sign-off configuration of the logic-cluster tile,
# 1.15 GHz speed grade (the shared settings are in efpga_tile.common.toml)
# ==========================================================================

include  = ["signoff/efpga_tile_1150mhz.limits.toml", "signoff/efpga_tile.common.toml"]
design   = "designs/efpga_tile_1150mhz.json"

[files]
synth = "build/1150mhz/efpga_tile/synth.v"
def   = "build/1150mhz/efpga_tile/final.def"
gds   = "build/1150mhz/efpga_tile/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "user"
sdc  = ["constraints/efpga_tile.sdc"]
vars = { USER_PERIOD_PS = "869", PORT_SHARES = "efpga_tile.track_input_share 0.41 efpga_tile.track_output_share 0.59 efpga_tile.carry_input_share 0.60 efpga_tile.carry_output_share 0.40" }

[[mode]]
name = "config"
sdc  = ["constraints/efpga_tile.sdc"]
vars = { USER_PERIOD_PS = "869", PORT_SHARES = "efpga_tile.track_input_share 0.41 efpga_tile.track_output_share 0.59 efpga_tile.carry_input_share 0.60 efpga_tile.carry_output_share 0.40" }

[[mode]]
name = "shift"
sdc  = ["constraints/efpga_tile.sdc"]
vars = { USER_PERIOD_PS = "869", PORT_SHARES = "efpga_tile.track_input_share 0.41 efpga_tile.track_output_share 0.59 efpga_tile.carry_input_share 0.60 efpga_tile.carry_output_share 0.40" }

# ==========================================================================
# Port budgets
# ==========================================================================

# Each tile pin meets a top register in the strip or a neighbouring tile
# across a channel of 10 um or less, and a user-clock path across a tile
# edge must fit one cycle of 869 ps. The shares below are the part of the
# period spent outside the tile, so the two sides of each edge add up to
# one period. The 1.05 GHz part's split (efpga_tile.toml) left the
# grade's tracks and carry short on the driving side, so the shares follow
# the delays measured on each side at 869 ps (specification, section 14).
#
#   Tracks      The driving tile has a flop, the cluster half of its
#               switch box, the join and the port buffer, 41 % from its
#               clock to the pin. The receiving tile has the port buffer,
#               the 64:1 crossbar output and the flop's bypass, CE or SR
#               logic, 59 % from the pin. The top's input and output
#               registers sit under their tiles and take the same shares.
#   Carry       Fixed path 2 across a tile edge: flop, crossbar, propagate
#               and generate, lookahead and carry select before the pin
#               (60 %), carry-in select, sum select and flop data select
#               after it (40 %).
#   user_rst    From one start-up reset register in the top, buffered to
#               all eight tiles, the upper row over the lower on M7: 40 %.
#   fabric_live The AND of the live flag and the registered user_rst_n,
#               both top registers, buffered to all eight tiles like
#               user_rst: 40 %.
#   Frames      On cfg_clk (4 ns), as in the 1.05 GHz part: 50 % and 60 %.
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
input_pct  = [0.0, 41.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["s_out*", "n_out*", "w_out*", "e_out*"]
modes      = ["user", "config", "shift"]
output_pct = [0.0, 59.0]
load_ff    = 3.0

[[timing.port]]
name       = ["carry_in"]
modes      = ["user", "config", "shift"]
input_pct  = [0.0, 60.0]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["carry_out"]
modes      = ["user", "config", "shift"]
output_pct = [0.0, 40.0]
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
# Hand-off views
# ==========================================================================

# The committed abstract, timing models and constraints of this grade
# (make commit-views) equal those that make views writes from the layout
[[rebuilt]]
committed = "views/1150mhz/efpga_tile/*.lef"
built     = "build/1150mhz/views/efpga_tile/*.lef"

[[rebuilt]]
committed = "views/1150mhz/efpga_tile/*.lib"
built     = "build/1150mhz/views/efpga_tile/*.lib"

[[rebuilt]]
committed = "views/1150mhz/efpga_tile/*.sdc"
built     = "build/1150mhz/views/efpga_tile/*.sdc"
