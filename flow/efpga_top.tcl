# ==========================================================================
# efpga_top.tcl: top settings by stage
# ==========================================================================

set design           efpga_top
set tile_dir         build/efpga_tile
set macro_lefs       [list $tile_dir/efpga_tile.lef]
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
set array_margin      4.32
set core_margin       1.08
set macro_halo        0.54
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
set pdn_m9_width        1.6
set pdn_m8_width        1.6
set pdn_m7_width        0.544
set pdn_m7_pitch        8.64
set pdn_m7_offset       2.16
set pdn_channel_spacing 1.0
set pdn_rail_width      0.018

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density    0.55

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
# Checks
# --------------------------------------------------------------------------

set top_signal_layer   M7
set supply_pin_layer   M9

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

set picture_pixels     1600
