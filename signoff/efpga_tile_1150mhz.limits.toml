# Busanport-EFPGA logic-cluster tile, 1.15 GHz speed grade: the limits of
# the 1.05 GHz part with the user clock at 1.15 GHz. Port budgets follow
# the top's budgeting and stay in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 70000                     # ceiling: twice the planned 35,000 cells of a tile at six clusters

[limits]
ir_drop_pct = 0.8                 # tile share of the 2.4 % drop budget at 1.0x virus power
                                  # (3 % at 1.25x virus power; the top grid holds the other 1.6 %)

[routing]
top_layer = "M6"                  # tiles route signals on M1 to M6
top_supply_layer = "M6"           # the top owns M7 and above

[[timing.clock]]
name = ["user_clk"]
modes = ["user", "config"]
period_ns = 0.869                 # 1.15 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["user", "config"]
period_ns = 4.0                   # 250 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["user", "config"]
uncertainty_ns = [0.008, 0.030]   # any generated or gated clock in the functional modes

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze: 69.12 x 138.24 um, 2:1 at 62 % utilization
max = 9556
