# ==========================================================================
# grade_1150mhz.tcl: settings of the 1.15 GHz speed grade
# ==========================================================================

# Sourced at the end of each level's settings (make GRADE=1150mhz), so that
# every variable here overrides the 1.05 GHz part's. The grade keeps the
# part's RTL, floorplan, outline, pins and channels.

# User-clock period in ps, passed to the constraints as USER_PERIOD_PS
set user_period_ps 869.0

# Threads of the flow's tools unless make is given THREADS. The grade's
# layouts were drawn and closed at 4, and a run at another count draws
# them anew.
set flow_threads 4

# Port shares, passed to the constraints as PORT_SHARES. The driving tile
# of a track takes 41% of the period and the receiving tile 59%, and a
# carry 60% and 40%, set from the delays on each side of the edge
# (specification, section 14.1). The sign-off configurations state the same.
set port_shares {
  efpga_tile.track_input_share  0.41
  efpga_tile.track_output_share 0.59
  efpga_tile.carry_input_share  0.60
  efpga_tile.carry_output_share 0.40
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

set synth_effort high

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# A strong SLVT buffer at each port, since an input pin fans out to many
# crossbar muxes and the part's BUFx2 took 37 ps on the worst input path
set port_buffer BUFx4f_ASAP7_75t_SL

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set repair_effort      high
set repair_area_weight 20
