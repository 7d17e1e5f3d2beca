# ==========================================================================
# efpga_tile.sdc: tile constraints for the user, config and shift modes
# ==========================================================================

# Times in ps and loads in fF, the units of the kit's Liberty files

# Mode, from the sign-off run or the flow. The layout is made in the
# implementation mode, in which both clocks run, so that one session reaches
# every register.
set sdc_mode implementation
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {user config shift implementation}} {
  error "efpga_tile.sdc: unknown mode '$sdc_mode' (user, config, shift or implementation)"
}

# Kit cells of the RTL wrappers, by instance name
proc kit_cells {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    error "efpga_tile.sdc: no cell matches $pattern"
  }
  return $cells
}

# ==========================================================================
# Clocks
# ==========================================================================

# The user clock's period is the speed grade's: 952 ps for the 1.05 GHz
# part, or USER_PERIOD_PS (ps) from the sign-off mode's variables or the
# flow's environment for another grade
set user_period 952.0
if {[info exists ::USER_PERIOD_PS]} {
  set user_period [expr {double($::USER_PERIOD_PS)}]
} elseif {[info exists ::env(USER_PERIOD_PS)]} {
  set user_period [expr {double($::env(USER_PERIOD_PS))}]
}
set cfg_period  4000.0
if {$sdc_mode eq "shift"} {
  set user_period 10000.0
  set cfg_period  10000.0
}

create_clock -name user_clk -period $user_period [get_ports user_clk]

# In user mode the top stops cfg_clk at every tile root, so the clock is
# virtual there. It reaches no register, and the frame and chain ports keep
# their budgets against it.
if {$sdc_mode eq "user"} {
  create_clock -name cfg_clk -period $cfg_period
} else {
  create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {$sdc_mode eq "user"} {
    set_propagated_clock [get_clocks user_clk]
  } else {
    set_propagated_clock [all_clocks]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Fabric loops
# ==========================================================================

# The four documented break points. Longer routes and chains are timed per
# bitstream from the delay table that is handed over. Note that the timer
# levelizes the graph without these commands and still cuts each loop at
# an arc of its own, so a path through one of its cuts goes untimed.

# Switch box: incoming wires (pin A) to outgoing wires. This breaks every
# switch-box loop and bounds a timed route to one hop.
set_disable_timing -from A -to Y [kit_cells *.u_sbox_join.u_cell]

# Hold gates: both arcs, so that no loop through the logic is timed
set_disable_timing -from A -to Y [kit_cells *.u_hold_gate.u_cell]
set_disable_timing -from B -to Y [kit_cells *.u_hold_gate.u_cell]

# Edge gates on the west and east wires: fabric_live (pin B) only. The
# data arc stays timed as part of a hop. fabric_live rises while the tile's
# user_rst is high, which an assertion in the clock root checks, so the
# slice flops load their initial values on that edge and first capture
# data a full cycle after the wires are released.
set_disable_timing -from B -to Y [kit_cells *.u_east_gate.u_cell]
set_disable_timing -from B -to Y [kit_cells *.u_west_gate.u_cell]

# Carry select: carry-in (pin A1) to carry-out, so that a timed carry
# spans two slices
set_disable_timing -from A1 -to Y [kit_cells *.u_carry_select.u_cell]

# Crossbar: track half (pin A) into the LUT-input outputs, which also
# give the carry operands
set_disable_timing -from A -to Y [kit_cells *.u_lut_join.u_cell]

# ==========================================================================
# Modes
# ==========================================================================

# The root gates sit in the top, so each mode is set at the tile's own
# ports, as the top drives them.
switch $sdc_mode {
  user {
    # Test inputs held at their functional values
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The top stops cfg_clk at every tile root through user mode, so the
    # configuration bits are static and the memory bits run on user_clk
    set_case_analysis 0 [get_ports cfg_clk]
  }
  implementation {
    # User mode with the configuration clock running as well
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  config {
    # Test inputs held at their functional values
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The top stops the user clock at every tile root while frames shift,
    # so only cfg_clk runs into the tile in this mode.
    set_case_analysis 0 [get_ports user_clk]
    # The live flag stays low through config mode, so fabric_live holds
    # the memory bits on the chain and their write gates shut.
    set_case_analysis 0 [get_ports fabric_live]
  }
  shift {
    # Scan shift with the clock gates open and the memory gates closed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
    # The top clears fabric_live while test_mode is high
    set_case_analysis 0 [get_ports fabric_live]
  }
}

# ==========================================================================
# Ports
# ==========================================================================

# A tile pin is driven by a top buffer or a neighbour's output, and
# loaded by a neighbour's pin across a channel. Timing views are written
# without drivers, which would otherwise add their delay to every arc.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]
set clock_ports [get_ports {user_clk cfg_clk}]
set data_inputs [get_ports {user_rst fabric_live cfg_frame_in* carry_in s_in* n_in* w_in* e_in* scan_en test_mode scan_in*}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 3.0 [all_outputs]

# Shares of the period used outside the tile, split with the neighbour
# or the top register on the other side of each pin
set track_input_share    0.40
set track_output_share   0.60
set carry_input_share    0.55
set carry_output_share   0.45
set reset_input_share    0.40
set live_input_share     0.40
set frame_input_share    0.50
set frame_output_share   0.60
set scan_share           0.40

# A speed grade may set other shares, as pairs of LEVEL.NAME and value in
# PORT_SHARES from the sign-off mode's variables or the flow's environment
set port_shares {}
if {[info exists ::PORT_SHARES]} {
  set port_shares $::PORT_SHARES
} elseif {[info exists ::env(PORT_SHARES)]} {
  set port_shares $::env(PORT_SHARES)
}
foreach {key value} $port_shares {
  lassign [split $key .] level name
  if {$level ni {efpga_tile efpga_top}} {
    error "efpga_tile.sdc: unknown level in port share '$key'"
  }
  if {$level ne "efpga_tile"} {
    continue
  }
  if {![info exists $name] || ![string match *_share $name]} {
    error "efpga_tile.sdc: unknown port share '$key'"
  }
  set $name [expr {double($value)}]
}

source /opt/signoff/sdc.tcl
set user_reference [at_mean_arrival user_clk]
set cfg_reference  [list -clock cfg_clk]
if {$sdc_mode ne "user"} {
  set cfg_reference [at_mean_arrival cfg_clk]
}

# --------------------------------------------------------------------------
# Tracks and carry (user_clk)
# --------------------------------------------------------------------------

set track_inputs  [get_ports {s_in* n_in* w_in* e_in*}]
set track_outputs [get_ports {s_out* n_out* w_out* e_out*}]

set_input_delay  {*}$user_reference -max [expr {$track_input_share * $user_period}]  $track_inputs
set_input_delay  {*}$user_reference -min 0                                          $track_inputs
set_output_delay {*}$user_reference -max [expr {$track_output_share * $user_period}] $track_outputs
set_output_delay {*}$user_reference -min 0                                          $track_outputs

# An incoming wire that no crossbar reads only continues through a switch
# box, whose incoming arc is the break of every switch-box ring. Its stretch
# from the pin to that break is bounded to the period, as a read wire is to
# its flop, and the route beyond is timed per bitstream from the delay table.
set switch_box_breaks [get_pins -hierarchical *.u_sbox_join.u_cell/A]
set_max_delay $user_period -from $track_inputs -to $switch_box_breaks
set_min_delay 0            -from $track_inputs -to $switch_box_breaks

set_input_delay  {*}$user_reference -max [expr {$carry_input_share * $user_period}]  [get_ports carry_in]
set_input_delay  {*}$user_reference -min 0                                          [get_ports carry_in]
set_output_delay {*}$user_reference -max [expr {$carry_output_share * $user_period}] [get_ports carry_out]
set_output_delay {*}$user_reference -min 0                                          [get_ports carry_out]

# --------------------------------------------------------------------------
# Fabric controls (user_clk)
# --------------------------------------------------------------------------

set_input_delay {*}$user_reference -max [expr {$reset_input_share * $user_period}] [get_ports user_rst]
set_input_delay {*}$user_reference -min 0                                         [get_ports user_rst]
set_input_delay {*}$user_reference -max [expr {$live_input_share * $user_period}]  [get_ports fabric_live]
set_input_delay {*}$user_reference -min 0                                         [get_ports fabric_live]

# --------------------------------------------------------------------------
# Configuration frames (cfg_clk)
# --------------------------------------------------------------------------

set_input_delay  {*}$cfg_reference -max [expr {$frame_input_share * $cfg_period}]  [get_ports cfg_frame_in*]
set_input_delay  {*}$cfg_reference -min 0                                         [get_ports cfg_frame_in*]
set_output_delay {*}$cfg_reference -max [expr {$frame_output_share * $cfg_period}] [get_ports cfg_frame_out*]
set_output_delay {*}$cfg_reference -min 0                                         [get_ports cfg_frame_out*]

# --------------------------------------------------------------------------
# Scan chains (0 to 5 on cfg_clk, 6 and 7 on user_clk)
# --------------------------------------------------------------------------

set cfg_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set cfg_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set user_scan_inputs  [get_ports {scan_in[6] scan_in[7]}]
set user_scan_outputs [get_ports {scan_out[6] scan_out[7]}]

set_input_delay  {*}$cfg_reference  -max [expr {$scan_share * $cfg_period}]  $cfg_scan_inputs
set_input_delay  {*}$cfg_reference  -min 0                                  $cfg_scan_inputs
set_output_delay {*}$cfg_reference  -max [expr {$scan_share * $cfg_period}]  $cfg_scan_outputs
set_output_delay {*}$cfg_reference  -min 0                                  $cfg_scan_outputs
set_input_delay  {*}$user_reference -max [expr {$scan_share * $user_period}] $user_scan_inputs
set_input_delay  {*}$user_reference -min 0                                  $user_scan_inputs
set_output_delay {*}$user_reference -max [expr {$scan_share * $user_period}] $user_scan_outputs
set_output_delay {*}$user_reference -min 0                                  $user_scan_outputs

# ==========================================================================
# Clock crossings
# ==========================================================================

# Configuration bits change only while every user clock is stopped at its
# root, and stay static through user mode. Their paths into user-clock
# logic are bounded to one configuration cycle and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks user_clk] $cfg_period
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks user_clk]

# The memory bits run on both clocks through their OR gate. A bit written
# on the user clock feeds the next chain bit, which shifts only in config
# mode with the user clocks stopped, so the same bound applies.
set_max_delay -ignore_clock_latency -from [get_clocks user_clk] -to [get_clocks cfg_clk] $cfg_period
set_false_path -hold -from [get_clocks user_clk] -to [get_clocks cfg_clk]
