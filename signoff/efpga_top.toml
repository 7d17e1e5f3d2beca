# ==========================================================================
# efpga_top.toml: sign-off configuration of the array top
# ==========================================================================

include = "signoff/efpga_top.limits.toml"
design  = "design.json"

[files]
synth = "build/efpga_top/synth.v"
def   = "build/efpga_top/final.def"
gds   = "build/efpga_top/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "user"
sdc  = ["constraints/efpga_top.sdc"]

[[mode]]
name = "config"
sdc  = ["constraints/efpga_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efpga_top.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# The scan ports keep the shift mode's 40 % of their chain's clock in the
# functional modes too, where the chains' ends are still timed.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["user", "config"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ==========================================================================
# Tile
# ==========================================================================

# Views of the placed and routed tile, each corner written in a session of
# its own from the tile's user-mode constraints without port drivers
[[macro]]
name = "efpga_tile"
lef  = "build/efpga_tile/efpga_tile.lef"
gds  = "build/efpga_tile/final.gds"
lib  = { slow = "build/efpga_tile/efpga_tile_SS.lib", typical = "build/efpga_tile/efpga_tile_TT.lib", fast = "build/efpga_tile/efpga_tile_FF.lib" }

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ctrl.user_request", "u_clk_root.live"]
reason = "the user-mode request and the live flag cross as levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ctrl.tile_enable_request"]
to     = ["u_clk_root.tile_enable"]
reason = "the tile enables are written with the request and load only on the edge at which the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_*.s_out"]
to     = ["u_iob.output_register"]
reason = "the output registers load 0 while the live flag is low, which holds through config mode while the switch-box bits shift"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_*.cfg_frame_out"]
to     = ["reg_rdata", "u_cfg_ctrl.readback_buffer"]
reason = "the memory bits at the far end of each chain run on the user clock in user mode, but frames are captured and read back only in config mode, once the acknowledge shows every user clock stopped"

[[crossing]]
scheme = "other"
from   = ["u_iob.input_register"]
to     = ["u_tile_*.s_in"]
modes  = ["config"]
reason = "the live flag is low through config mode, so fabric_live holds each tile's memory bits on the chain and no track input reaches a register on cfg_clk"

[[crossing]]
scheme = "other"
from   = ["u_clk_root.user_rst"]
to     = ["u_tile_*.user_rst"]
modes  = ["config"]
reason = "user_rst is high whenever the live flag is low, which holds through config mode, so the memory bits of every tile see it constant while they shift on cfg_clk"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
reason = "the scan inputs carry no data in the functional modes, where scan_en is held low"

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

# The tile's own run computes 18.41 mW for u_tile_1 over the same window
# (R15, power/instances.tsv), but gives no figure while its clock-period
# item stands, so each tile takes that figure here.
[power]
mode     = "user"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.efpga_tile = 18.41

# The package's bumps, 50 um apart over the whole outline and alternating
# VDD and VSS, the first (VDD) centred 25 um from the die's south-west
# corner. Each bump feeds the M9 strap of its own net, 4 um to its west
# (VDD) or east (VSS). make bumps rewrites the points for the current die.
# Feed points, written by scripts/bumps.py
# from a die of 313.632 x 324.000 um
sources.VDD = [
  ["M9", 21.0, 25.0],
  ["M9", 121.0, 25.0],
  ["M9", 221.0, 25.0],
  ["M9", 71.0, 75.0],
  ["M9", 171.0, 75.0],
  ["M9", 271.0, 75.0],
  ["M9", 21.0, 125.0],
  ["M9", 121.0, 125.0],
  ["M9", 221.0, 125.0],
  ["M9", 71.0, 175.0],
  ["M9", 171.0, 175.0],
  ["M9", 271.0, 175.0],
  ["M9", 21.0, 225.0],
  ["M9", 121.0, 225.0],
  ["M9", 221.0, 225.0],
  ["M9", 71.0, 275.0],
  ["M9", 171.0, 275.0],
  ["M9", 271.0, 275.0],
]
sources.VSS = [
  ["M9", 79.0, 25.0],
  ["M9", 179.0, 25.0],
  ["M9", 279.0, 25.0],
  ["M9", 29.0, 75.0],
  ["M9", 129.0, 75.0],
  ["M9", 229.0, 75.0],
  ["M9", 79.0, 125.0],
  ["M9", 179.0, 125.0],
  ["M9", 279.0, 125.0],
  ["M9", 29.0, 175.0],
  ["M9", 129.0, 175.0],
  ["M9", 229.0, 175.0],
  ["M9", 79.0, 225.0],
  ["M9", 179.0, 225.0],
  ["M9", 279.0, 225.0],
  ["M9", 29.0, 275.0],
  ["M9", 129.0, 275.0],
  ["M9", 229.0, 275.0],
]
# End of feed points
