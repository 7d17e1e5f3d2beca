# ==========================================================================
# efpga_tile.tcl: tile settings by stage
# ==========================================================================

set design           efpga_tile

# Cluster count, read from the package that sizes the array
set package          [open rtl/efpga_pkg.sv]
regexp {N_CLUSTERS\s*=\s*([0-9]+)} [read $package] -> clusters
close $package

set tracks           32
set macro_lefs       {}
set macro_gds        {}
array set macro_libs {SS {} TT {} FF {}}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# All three flavours, SLVT held to its share by its leakage price
set synth_flavours   {LVT RVT SLVT}
set slvt_share_max   0.32

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set utilization      0.62
set aspect_ratio     2.0
set core_margin      1.08
set macro_halo       0
set signal_layers    M2-M6
set clock_layers     M4-M6
set pin_layer_ns     M5
set pin_layer_ew     M4

# The top's row step and its channel limits, which the tile's height fits
set array_step_y      8.64
set array_channel_min 4.0
set array_channel_max 10.0

# South edge from west to east: half of the track and frame pins, the
# control pins, then the other half. North pins take the x of their
# south partners, so that a tile above abuts straight.
set south_control_pins {
  user_clk cfg_clk user_rst fabric_live carry_in scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set north_partner(carry_out) carry_in
for {set i 0} {$i < $tracks} {incr i} {
  set north_partner(n_out\[$i\]) "s_in\[$i\]"
  set north_partner(n_in\[$i\])  "s_out\[$i\]"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains by clock: 0 to 5 on cfg_clk, 6 and 7 on user_clk. A flop that both
# clocks reach (the memory slice) shifts on cfg_clk.
set scan_chains(cfg_clk)  {0 1 2 3 4 5}
set scan_chains(user_clk) {6 7}
set scan_enable           scan_en
set scan_tail_avoid       {*.capture}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

# M1 and M2 rails, M5 straps joined to the rails by via stacks, and M6
# straps as the block's pins. M3 runs the same way as M5 and would need M4
# to join it: along a whole strap that fill cuts every M4 track, and M3
# straps between the stacks leave the scan flops' M2 pins no access, so
# the placer finds no site for any of them. The grid has no M3 straps.
set pdn_rail_width   0.018
set pdn_m5_width     0.120
set pdn_m5_pitch     5.184
set pdn_m5_offset    1.278
set pdn_m6_width     0.288
set pdn_m6_pitch     4.32
set pdn_m6_offset    1.08

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.70

# Every switching port gets a buffer of its own at placement, sign-off's
# rule for a block's ports
set port_buffer      BUFx2_ASAP7_75t_R
set port_buffer_skip {user_clk cfg_clk}

# Repair aims below Liberty's 320 ps, because routed wires came out up to
# 0.3 ps over the limit on nets that repair had left at it
set repair_slew_max  300

# Bands for the clusters cost 140 ps of slack at the first placement of
# the six-cluster tile (-257 against -117 ps), so the column order is left
# to the pins. The guides stay available for a later floorplan.
set cluster_guides   0
set guide_passes     3
set guide_fanout_max 16
set guide_gap_rows   2

# Path classes for the timing report: name, then from, through and to
# as queries ({} for any)
set timing_classes {
  {Fixed path 1}    {get_clocks user_clk}                   {get_pins *.u_lut_join.u_cell/B}      {get_pins *.u_slice.registered*/D}
  {Fixed path 2}    {get_clocks user_clk}                   {get_pins *.u_carry_select.u_cell/Y}  {get_pins *.u_slice.registered*/D}
  {One hop}         {get_clocks user_clk}                   {get_pins *.u_sbox_join.u_cell/B}     {get_pins *.u_slice.registered*/D}
  {Inputs}          {get_ports {s_in* n_in* w_in* e_in*}}  {}                                    {get_pins *.u_slice.registered*/D}
  {Memory}          {get_cells *gen_slice?0?.u_slice.table_stored*} {}                                  {get_pins *.u_slice.registered*/D}
  {Output ports}    {}                                      {}                                    {all_outputs}
  {Configuration}   {get_clocks cfg_clk}                    {}                                    {get_clocks cfg_clk}
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Skew inside a tile is 30 ps of the array's 120 ps. Sink slew is held to
# the typical corner's limit at the slow corner, where it is larger.
set clock_max_skew   30
set clock_max_slew   60
set clock_wire_layer M5
set port_skew_max    47.6

# Further options of the tree builder (OpenROAD's clock_tree_synthesis),
# none for the 1.05 GHz part
set clock_tree_args  {}

# Flat timing reads hold inside a block up to 6 ps worse than alone
set setup_margin     0
set hold_margin      6

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals stay on M2 to M6 (signal_layers), clocks on M4 to M6
set routing_adjustment  0.20
set route_repair_design 1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Repair and the scan nets may add this much to the floorplan's share
set utilization_growth 0.06
set top_signal_layer   M6
set supply_pin_layer   M6

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

set picture_pixels     800

# --------------------------------------------------------------------------
# Speed grade
# --------------------------------------------------------------------------

# A speed grade other than the 1.05 GHz part (make GRADE=NAME) overrides
# the settings above from flow/grade_NAME.tcl. Its own file is part of
# every stage's input hash, so this section counts for no stage.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/grade_$::env(GRADE).tcl
}
