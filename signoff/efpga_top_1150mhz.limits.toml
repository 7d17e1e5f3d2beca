# Busanport-EFPGA array top level, 1.15 GHz speed grade: the limits of the
# 1.05 GHz part with the user clock at 1.15 GHz.
# Figures: user clock 1.15 GHz at SS 0.63 V 100 C,
# configuration clock 250 MHz, scan shift 100 MHz, setup uncertainty 30 ps,
# hold uncertainty 8 ps, user ports 45 % of the period, register port 40 %.
kind = "block"
kit = "asap7"
cells = 60000                     # ceiling: twice the specification's estimate of 30,000 cells for the top (tiles excluded)

[limits]
ir_drop_pct = 1.6                 # top grid share of the 2.4 % drop budget at 1.0x virus power
                                  # (3 % at 1.25x virus power; the tile holds the other 0.8 %)

[routing]
top_layer = "M7"                  # the top routes signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power only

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

[[timing.port]]
name = ["user_clk", "cfg_clk"]
modes = ["user", "config", "shift"]
driver = "BUFx4_ASAP7_75t_R"          # clock inputs, in every mode

[[timing.port]]
name = ["user_in*", "user_out*", "user_rst_n"]
modes = ["user", "config"]
input_pct = [0.0, 45.0]           # the SoC interconnect stage sits next to the array
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["reg_*", "cfg_rst_n"]
modes = ["user", "config"]
input_pct = [0.0, 40.0]           # register port, on the configuration clock
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]           # tester ports at the shift clock
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["user", "config"]
driver = "BUFx2_ASAP7_75t_R"      # test ports, held static in the functional modes
load_ff = 3.0

[[goal]]
figure = "bench_cfg_stall_cycles" # configuration accepts one 32-bit word per configuration cycle
max = 0

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze: 313.632 x 324.000 um, from tiles at
max = 101617                      # 62 % utilization in 2:1, channels of 10 um or less, and the strip
