# ==========================================================================
# efpga_top.tcl: top settings by stage
# ==========================================================================

set design           efpga_top
set build_root       build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root $::env(BUILD_ROOT)
}
set tile_dir         $build_root/efpga_tile
set macro_lefs       [list $tile_dir/efpga_tile.lef]
set macro_gds        [list $tile_dir/final.gds]
foreach corner {SS TT FF} {
  set macro_libs($corner) [list $tile_dir/efpga_tile_$corner.lib]
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

set synth_flavours   {LVT RVT SLVT}
set synth_blackboxes {efpga_tile}
set synth_macro_libs $macro_libs(SS)
set slvt_share_max   0.32

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Tile origins step by whole periods of every track and row pitch
set macro_step_x      0.432
set macro_step_y      8.64
set channel_min       4.0
set channel_max       10.0

# A column channel carries the tiles' east and west tracks and the upper
# row's nets from the strip. Global routing overflowed there at 4.2 um
# (434 nets against 372 tracks beside u_tile_1) and, at the tiles'
# corners, still at 6.3 um. With the tiles at 69.12 um the detailed router
# left 457 violations (more nets than tracks) at the mouth of the middle
# channel under row 0, so it takes the most that the 10 um limit allows on
# the tiles' track grid.
set channel_min_x     9.5

# The strip's nets for the tiles fan out sideways under row 0, where a
# 5.4 um gap overflowed at the mouth of the middle channel. The same place
# held the router's violations at 8 um, and row 0 steps by 8.64 um, so the
# gap takes one more step.
set strip_channel_min 14.5
set array_margin      4.32
set core_margin       1.08

# With 0.54 um the router left shorts on M3 and M5 beside the tiles'
# south corners, where cells crowd the pins of the channel's wires, and
# 2.16 um overflowed global routing at the middle channel (R06). The 15
# shorts left at 1.08 um came from repair buffers in the channels' mouths,
# which fence_strip.tcl now keeps in the strip.
set macro_halo        1.08
set strip_utilization 0.45
set strip_height_min  10.8
set signal_layers     M2-M7
set clock_layers      M4-M7
set pin_layer_ns      M5
set user_pin_span     0.7
set middle_pin_pitch  0.192

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_chains(cfg_clk)  {0 1 2 3 4 5}
set scan_chains(user_clk) {6 7}
set scan_enable           scan_en
set scan_tail_avoid       {*.capture}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# Bumps on a 50 um checkerboard, the first centre 25 um from the corner.
# Each bump row and column gets a VDD and a VSS strap on M8 and M9, set
# apart so that a bump lands on the strap of its own net.
set bump_pitch          50.0
set bump_offset         25.0
set bump_strap_split    8.0

# One strap pair a bump pitch, 1.6 um wide, left the tiles' pins 2.4%
# below the bumps against the top's 1.6% (R16 with pad feed points). Three
# pairs a bump pitch, at the 2 um that M8 and M9 allow, leave 1.3% at the
# worst cell.
set pdn_mesh_pairs      3
set pdn_m9_width        2.0
set pdn_m8_width        2.0

# M7 straps alternate VDD and VSS every 4.32 um over the strip and the
# channels, where each one takes a via stack down to every rail. Straps
# every 2.16 um there took nearly a quarter of the strip's M3 and M5 tracks,
# and the tile clock pins then spread over 45 ps. Over the tiles, which
# have no rails, a second set doubles them.
set pdn_m7_width        0.544
set pdn_m7_pitch        8.64
set pdn_m7_offset       2.16
set pdn_channel_spacing 1.0
set pdn_rail_width      0.018

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.55

# Port buffers and the slew aim of repair, as in the tile
set port_buffer      BUFx2_ASAP7_75t_R
set port_buffer_skip {user_clk cfg_clk}
set repair_slew_max  300

# Path classes for the timing report: name, then from, through and to
# as queries ({} for any)
set timing_classes {
  {User inputs}     {get_ports user_in*}                    {}                                    {}
  {User outputs}    {}                                      {}                                    {get_ports user_out*}
  {Register port}   {get_ports {reg_req reg_we reg_addr* reg_wdata* cfg_rst_n}}  {}             {}
  {Register reads}  {}                                      {}                                    {get_ports {reg_ack reg_rdata*}}
  {Into tiles}      {}                                      {}                                    {get_pins {u_tile_*/s_in* u_tile_*/user_rst u_tile_*/fabric_live}}
  {Tile to tile}    {}                                      {get_pins {u_tile_*/e_out* u_tile_*/n_out* u_tile_*/carry_out}}  {}
  {Frames}          {}                                      {}                                    {get_pins u_tile_*/cfg_frame_in*}
  {Configuration}   {get_clocks cfg_clk}                    {}                                    {get_clocks cfg_clk}
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tiles' clock pins are sinks whose insertion delay their views give.
# Between tiles the skew after that delay is at most 40 ps.
set clock_max_skew   40
set clock_max_slew   60
set clock_wire_layer M5
set port_skew_max    47.6

# Further options of the tree builder (OpenROAD's clock_tree_synthesis),
# none for the 1.05 GHz part
set clock_tree_args  {}
set setup_margin     0
set hold_margin      0

# User-clock trunk. An H-tree of held buffers over the strip reaches the
# columns of tiles, where both root gates of a column stand under its
# pins with a buffer each. A tap at each column feeds the strip's
# registers nearest it, and the taps' own H-tree meets the gates' tree at
# its root. The trunk's nets run on M6 and the wires up to the upper row
# on M7, over the lower tiles.
set tile_clock_pin     user_clk
set clock_trunk_cell   BUFx16f_ASAP7_75t_R
set clock_tap_cell     BUFx12f_ASAP7_75t_R
set tile_drive_cell    BUFx16f_ASAP7_75t_R
set clock_gate_spacing 3.0
set clock_trunk_drop   2.16

# Tile branches of held cells. The builder had put a BUFx12f below each
# upper pin and two BUFx2 before each lower gate, in R19, R22 and R23
# alike, but at places and on wires of its own each time.
set tile_repeat_cell   BUFx12f_ASAP7_75t_R
set tile_match_cell    BUFx2_ASAP7_75t_R
set tile_match_stages  2

# Strip delay chain of held cells, in place of the builder's chain of 8 or
# 9 mixed stages
set strip_delay_cell   BUFx4_ASAP7_75t_R
set strip_delay_stages 9

# The root gates' test enables then span the strip, and test_mode is held
# in the functional modes, so repair after the tree frees it as it does
# the scan enable. Held, it left them at 365 ps of slew at SS.
set test_enable        test_mode

# Delay buffers in front of the early tile clock pins at SS. One buffer
# adds about 38 ps there, so a pin takes one only when it is more than
# half that early.
set tile_clock_delay_cell BUFx4_ASAP7_75t_R
set tile_clock_tolerance  20
set tile_clock_rounds     6

# The strip's chain is trimmed at SS by whole stages, to less than a
# stage (about 36 ps) late, and then by faster sizes of its stages, about
# 5 ps a step, to within the band. The aim is set 10 ps late: from the
# tree's estimate to the extracted top, the strip came 10.3 ps earlier
# against the tile pins on R23's netlist over the held trunk (16 to 17 ps
# over the builder's chain in R19, R22 and R23).
set strip_clock_tolerance 36
set strip_clock_band      5
set strip_clock_offset    10
set strip_delay_sizes     {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals on M2 to M7 (signal_layers), M8 and M9 hold only the grid
set routing_adjustment 0.10

# Slew and load repair on global routes buffers nets that pass over the
# tiles against coupling, which no limit asks for. It added 6,840
# buffers and the incremental route then overflowed, so the top keeps
# the repair of the placement stage.
set route_repair_design 0

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set top_signal_layer   M7
set supply_pin_layer   M9

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

set picture_pixels     1600

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------

# A speed grade other than the 1.05 GHz part (make GRADE=NAME) overrides
# the settings above from flow/grade_NAME.tcl. Its own file is part of
# every stage's input hash, so this section counts for no stage.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
