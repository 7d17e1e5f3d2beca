# ==========================================================================
# efpga_top.common.toml: the top's sign-off settings that every speed grade
# shares, included by each grade's configuration
# ==========================================================================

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
to     = ["u_iob.output_inverted"]
reason = "the output registers load 0 while the live flag is low, which holds through config mode while the switch-box bits shift"

[[crossing]]
scheme = "qualified"
from   = ["u_tile_*.cfg_frame_out"]
to     = ["reg_rdata", "u_cfg_ctrl.readback_buffer"]
reason = "the memory bits at the far end of each chain run on the user clock in user mode, but frames are captured and read back only in config mode, once the acknowledge shows every user clock stopped"

[[crossing]]
scheme = "other"
from   = ["u_iob.input_inverted"]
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
from   = ["cfg_rst_n"]
to     = ["u_tile_*.fabric_live"]
reason = "the configuration reset's level reaches fabric_live only through the OR with user_rst_n, which holds the fabric from power-up; it moves fabric_live only while user_rst_n is low, in the cycle before the edge from which the registered user reset holds the fabric anyway"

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

