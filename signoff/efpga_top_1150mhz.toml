# ==========================================================================
# efpga_top_1150mhz.toml: sign-off configuration of the array top, 1.15 GHz
# speed grade (the shared settings are in efpga_top.common.toml)
# ==========================================================================

include = ["signoff/efpga_top_1150mhz.limits.toml", "signoff/efpga_top.common.toml"]
design  = "designs/efpga_top_1150mhz.json"

[files]
synth = "build/1150mhz/efpga_top/synth.v"
def   = "build/1150mhz/efpga_top/final.def"
gds   = "build/1150mhz/efpga_top/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "user"
sdc  = ["constraints/efpga_top.sdc"]
vars = { USER_PERIOD_PS = "869" }

[[mode]]
name = "config"
sdc  = ["constraints/efpga_top.sdc"]
vars = { USER_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc  = ["constraints/efpga_top.sdc"]
vars = { USER_PERIOD_PS = "869" }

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
lef  = "build/1150mhz/efpga_tile/efpga_tile.lef"
gds  = "build/1150mhz/efpga_tile/final.gds"
lib  = { slow = "build/1150mhz/efpga_tile/efpga_tile_SS.lib", typical = "build/1150mhz/efpga_tile/efpga_tile_TT.lib", fast = "build/1150mhz/efpga_tile/efpga_tile_FF.lib" }
# The grade's own tile run, which the level check reads
report = "build/signoff/efpga_tile_1150mhz/report.json"

# ==========================================================================
# Power
# ==========================================================================

# Each tile takes the power of the grade's tile check over the same window.
[power]
mode     = "user"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
# macro_mw.efpga_tile: the grade tile run's own power (the default)

# The package's bumps, 50 um apart over the whole outline and alternating
# VDD and VSS, the first (VDD) centred 25 um from the die's south-west
# corner. Each bump feeds the M9 strap of its own net, 4 um to its west
# (VDD) or east (VSS), along its 16 um pad at ten points 1.6 um apart.
# make bumps rewrites the points for the current die.
# Feed points, written by scripts/bumps.py
# from a die of 313.632 x 324.000 um
sources.VDD = [
  ["M9", 21.0, 17.8], ["M9", 21.0, 19.4], ["M9", 21.0, 21.0], ["M9", 21.0, 22.6], ["M9", 21.0, 24.2], ["M9", 21.0, 25.8], ["M9", 21.0, 27.4], ["M9", 21.0, 29.0], ["M9", 21.0, 30.6], ["M9", 21.0, 32.2],
  ["M9", 121.0, 17.8], ["M9", 121.0, 19.4], ["M9", 121.0, 21.0], ["M9", 121.0, 22.6], ["M9", 121.0, 24.2], ["M9", 121.0, 25.8], ["M9", 121.0, 27.4], ["M9", 121.0, 29.0], ["M9", 121.0, 30.6], ["M9", 121.0, 32.2],
  ["M9", 221.0, 17.8], ["M9", 221.0, 19.4], ["M9", 221.0, 21.0], ["M9", 221.0, 22.6], ["M9", 221.0, 24.2], ["M9", 221.0, 25.8], ["M9", 221.0, 27.4], ["M9", 221.0, 29.0], ["M9", 221.0, 30.6], ["M9", 221.0, 32.2],
  ["M9", 71.0, 67.8], ["M9", 71.0, 69.4], ["M9", 71.0, 71.0], ["M9", 71.0, 72.6], ["M9", 71.0, 74.2], ["M9", 71.0, 75.8], ["M9", 71.0, 77.4], ["M9", 71.0, 79.0], ["M9", 71.0, 80.6], ["M9", 71.0, 82.2],
  ["M9", 171.0, 67.8], ["M9", 171.0, 69.4], ["M9", 171.0, 71.0], ["M9", 171.0, 72.6], ["M9", 171.0, 74.2], ["M9", 171.0, 75.8], ["M9", 171.0, 77.4], ["M9", 171.0, 79.0], ["M9", 171.0, 80.6], ["M9", 171.0, 82.2],
  ["M9", 271.0, 67.8], ["M9", 271.0, 69.4], ["M9", 271.0, 71.0], ["M9", 271.0, 72.6], ["M9", 271.0, 74.2], ["M9", 271.0, 75.8], ["M9", 271.0, 77.4], ["M9", 271.0, 79.0], ["M9", 271.0, 80.6], ["M9", 271.0, 82.2],
  ["M9", 21.0, 117.8], ["M9", 21.0, 119.4], ["M9", 21.0, 121.0], ["M9", 21.0, 122.6], ["M9", 21.0, 124.2], ["M9", 21.0, 125.8], ["M9", 21.0, 127.4], ["M9", 21.0, 129.0], ["M9", 21.0, 130.6], ["M9", 21.0, 132.2],
  ["M9", 121.0, 117.8], ["M9", 121.0, 119.4], ["M9", 121.0, 121.0], ["M9", 121.0, 122.6], ["M9", 121.0, 124.2], ["M9", 121.0, 125.8], ["M9", 121.0, 127.4], ["M9", 121.0, 129.0], ["M9", 121.0, 130.6], ["M9", 121.0, 132.2],
  ["M9", 221.0, 117.8], ["M9", 221.0, 119.4], ["M9", 221.0, 121.0], ["M9", 221.0, 122.6], ["M9", 221.0, 124.2], ["M9", 221.0, 125.8], ["M9", 221.0, 127.4], ["M9", 221.0, 129.0], ["M9", 221.0, 130.6], ["M9", 221.0, 132.2],
  ["M9", 71.0, 167.8], ["M9", 71.0, 169.4], ["M9", 71.0, 171.0], ["M9", 71.0, 172.6], ["M9", 71.0, 174.2], ["M9", 71.0, 175.8], ["M9", 71.0, 177.4], ["M9", 71.0, 179.0], ["M9", 71.0, 180.6], ["M9", 71.0, 182.2],
  ["M9", 171.0, 167.8], ["M9", 171.0, 169.4], ["M9", 171.0, 171.0], ["M9", 171.0, 172.6], ["M9", 171.0, 174.2], ["M9", 171.0, 175.8], ["M9", 171.0, 177.4], ["M9", 171.0, 179.0], ["M9", 171.0, 180.6], ["M9", 171.0, 182.2],
  ["M9", 271.0, 167.8], ["M9", 271.0, 169.4], ["M9", 271.0, 171.0], ["M9", 271.0, 172.6], ["M9", 271.0, 174.2], ["M9", 271.0, 175.8], ["M9", 271.0, 177.4], ["M9", 271.0, 179.0], ["M9", 271.0, 180.6], ["M9", 271.0, 182.2],
  ["M9", 21.0, 217.8], ["M9", 21.0, 219.4], ["M9", 21.0, 221.0], ["M9", 21.0, 222.6], ["M9", 21.0, 224.2], ["M9", 21.0, 225.8], ["M9", 21.0, 227.4], ["M9", 21.0, 229.0], ["M9", 21.0, 230.6], ["M9", 21.0, 232.2],
  ["M9", 121.0, 217.8], ["M9", 121.0, 219.4], ["M9", 121.0, 221.0], ["M9", 121.0, 222.6], ["M9", 121.0, 224.2], ["M9", 121.0, 225.8], ["M9", 121.0, 227.4], ["M9", 121.0, 229.0], ["M9", 121.0, 230.6], ["M9", 121.0, 232.2],
  ["M9", 221.0, 217.8], ["M9", 221.0, 219.4], ["M9", 221.0, 221.0], ["M9", 221.0, 222.6], ["M9", 221.0, 224.2], ["M9", 221.0, 225.8], ["M9", 221.0, 227.4], ["M9", 221.0, 229.0], ["M9", 221.0, 230.6], ["M9", 221.0, 232.2],
  ["M9", 71.0, 267.8], ["M9", 71.0, 269.4], ["M9", 71.0, 271.0], ["M9", 71.0, 272.6], ["M9", 71.0, 274.2], ["M9", 71.0, 275.8], ["M9", 71.0, 277.4], ["M9", 71.0, 279.0], ["M9", 71.0, 280.6], ["M9", 71.0, 282.2],
  ["M9", 171.0, 267.8], ["M9", 171.0, 269.4], ["M9", 171.0, 271.0], ["M9", 171.0, 272.6], ["M9", 171.0, 274.2], ["M9", 171.0, 275.8], ["M9", 171.0, 277.4], ["M9", 171.0, 279.0], ["M9", 171.0, 280.6], ["M9", 171.0, 282.2],
  ["M9", 271.0, 267.8], ["M9", 271.0, 269.4], ["M9", 271.0, 271.0], ["M9", 271.0, 272.6], ["M9", 271.0, 274.2], ["M9", 271.0, 275.8], ["M9", 271.0, 277.4], ["M9", 271.0, 279.0], ["M9", 271.0, 280.6], ["M9", 271.0, 282.2],
]
sources.VSS = [
  ["M9", 79.0, 17.8], ["M9", 79.0, 19.4], ["M9", 79.0, 21.0], ["M9", 79.0, 22.6], ["M9", 79.0, 24.2], ["M9", 79.0, 25.8], ["M9", 79.0, 27.4], ["M9", 79.0, 29.0], ["M9", 79.0, 30.6], ["M9", 79.0, 32.2],
  ["M9", 179.0, 17.8], ["M9", 179.0, 19.4], ["M9", 179.0, 21.0], ["M9", 179.0, 22.6], ["M9", 179.0, 24.2], ["M9", 179.0, 25.8], ["M9", 179.0, 27.4], ["M9", 179.0, 29.0], ["M9", 179.0, 30.6], ["M9", 179.0, 32.2],
  ["M9", 279.0, 17.8], ["M9", 279.0, 19.4], ["M9", 279.0, 21.0], ["M9", 279.0, 22.6], ["M9", 279.0, 24.2], ["M9", 279.0, 25.8], ["M9", 279.0, 27.4], ["M9", 279.0, 29.0], ["M9", 279.0, 30.6], ["M9", 279.0, 32.2],
  ["M9", 29.0, 67.8], ["M9", 29.0, 69.4], ["M9", 29.0, 71.0], ["M9", 29.0, 72.6], ["M9", 29.0, 74.2], ["M9", 29.0, 75.8], ["M9", 29.0, 77.4], ["M9", 29.0, 79.0], ["M9", 29.0, 80.6], ["M9", 29.0, 82.2],
  ["M9", 129.0, 67.8], ["M9", 129.0, 69.4], ["M9", 129.0, 71.0], ["M9", 129.0, 72.6], ["M9", 129.0, 74.2], ["M9", 129.0, 75.8], ["M9", 129.0, 77.4], ["M9", 129.0, 79.0], ["M9", 129.0, 80.6], ["M9", 129.0, 82.2],
  ["M9", 229.0, 67.8], ["M9", 229.0, 69.4], ["M9", 229.0, 71.0], ["M9", 229.0, 72.6], ["M9", 229.0, 74.2], ["M9", 229.0, 75.8], ["M9", 229.0, 77.4], ["M9", 229.0, 79.0], ["M9", 229.0, 80.6], ["M9", 229.0, 82.2],
  ["M9", 79.0, 117.8], ["M9", 79.0, 119.4], ["M9", 79.0, 121.0], ["M9", 79.0, 122.6], ["M9", 79.0, 124.2], ["M9", 79.0, 125.8], ["M9", 79.0, 127.4], ["M9", 79.0, 129.0], ["M9", 79.0, 130.6], ["M9", 79.0, 132.2],
  ["M9", 179.0, 117.8], ["M9", 179.0, 119.4], ["M9", 179.0, 121.0], ["M9", 179.0, 122.6], ["M9", 179.0, 124.2], ["M9", 179.0, 125.8], ["M9", 179.0, 127.4], ["M9", 179.0, 129.0], ["M9", 179.0, 130.6], ["M9", 179.0, 132.2],
  ["M9", 279.0, 117.8], ["M9", 279.0, 119.4], ["M9", 279.0, 121.0], ["M9", 279.0, 122.6], ["M9", 279.0, 124.2], ["M9", 279.0, 125.8], ["M9", 279.0, 127.4], ["M9", 279.0, 129.0], ["M9", 279.0, 130.6], ["M9", 279.0, 132.2],
  ["M9", 29.0, 167.8], ["M9", 29.0, 169.4], ["M9", 29.0, 171.0], ["M9", 29.0, 172.6], ["M9", 29.0, 174.2], ["M9", 29.0, 175.8], ["M9", 29.0, 177.4], ["M9", 29.0, 179.0], ["M9", 29.0, 180.6], ["M9", 29.0, 182.2],
  ["M9", 129.0, 167.8], ["M9", 129.0, 169.4], ["M9", 129.0, 171.0], ["M9", 129.0, 172.6], ["M9", 129.0, 174.2], ["M9", 129.0, 175.8], ["M9", 129.0, 177.4], ["M9", 129.0, 179.0], ["M9", 129.0, 180.6], ["M9", 129.0, 182.2],
  ["M9", 229.0, 167.8], ["M9", 229.0, 169.4], ["M9", 229.0, 171.0], ["M9", 229.0, 172.6], ["M9", 229.0, 174.2], ["M9", 229.0, 175.8], ["M9", 229.0, 177.4], ["M9", 229.0, 179.0], ["M9", 229.0, 180.6], ["M9", 229.0, 182.2],
  ["M9", 79.0, 217.8], ["M9", 79.0, 219.4], ["M9", 79.0, 221.0], ["M9", 79.0, 222.6], ["M9", 79.0, 224.2], ["M9", 79.0, 225.8], ["M9", 79.0, 227.4], ["M9", 79.0, 229.0], ["M9", 79.0, 230.6], ["M9", 79.0, 232.2],
  ["M9", 179.0, 217.8], ["M9", 179.0, 219.4], ["M9", 179.0, 221.0], ["M9", 179.0, 222.6], ["M9", 179.0, 224.2], ["M9", 179.0, 225.8], ["M9", 179.0, 227.4], ["M9", 179.0, 229.0], ["M9", 179.0, 230.6], ["M9", 179.0, 232.2],
  ["M9", 279.0, 217.8], ["M9", 279.0, 219.4], ["M9", 279.0, 221.0], ["M9", 279.0, 222.6], ["M9", 279.0, 224.2], ["M9", 279.0, 225.8], ["M9", 279.0, 227.4], ["M9", 279.0, 229.0], ["M9", 279.0, 230.6], ["M9", 279.0, 232.2],
  ["M9", 29.0, 267.8], ["M9", 29.0, 269.4], ["M9", 29.0, 271.0], ["M9", 29.0, 272.6], ["M9", 29.0, 274.2], ["M9", 29.0, 275.8], ["M9", 29.0, 277.4], ["M9", 29.0, 279.0], ["M9", 29.0, 280.6], ["M9", 29.0, 282.2],
  ["M9", 129.0, 267.8], ["M9", 129.0, 269.4], ["M9", 129.0, 271.0], ["M9", 129.0, 272.6], ["M9", 129.0, 274.2], ["M9", 129.0, 275.8], ["M9", 129.0, 277.4], ["M9", 129.0, 279.0], ["M9", 129.0, 280.6], ["M9", 129.0, 282.2],
  ["M9", 229.0, 267.8], ["M9", 229.0, 269.4], ["M9", 229.0, 271.0], ["M9", 229.0, 272.6], ["M9", 229.0, 274.2], ["M9", 229.0, 275.8], ["M9", 229.0, 277.4], ["M9", 229.0, 279.0], ["M9", 229.0, 280.6], ["M9", 229.0, 282.2],
]
# End of feed points

# ==========================================================================
# Hand-off views
# ==========================================================================

# The committed abstract, timing models and constraints of this grade
# (make commit-views) equal those that make views writes from the layout
[[rebuilt]]
committed = "views/1150mhz/efpga_top/*.lef"
built     = "build/1150mhz/views/efpga_top/*.lef"

[[rebuilt]]
committed = "views/1150mhz/efpga_top/*.lib"
built     = "build/1150mhz/views/efpga_top/*.lib"

[[rebuilt]]
committed = "views/1150mhz/efpga_top/*.sdc"
built     = "build/1150mhz/views/efpga_top/*.sdc"
