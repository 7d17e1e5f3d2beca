# ==========================================================================
# efpga_top.sdc: array top constraints for user, config and shift modes
# ==========================================================================

# Times in ps and loads in fF, the units of the kit's Liberty files

# Mode, from the sign-off run or the flow
set sdc_mode user
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {user config shift}} {
  error "efpga_top.sdc: unknown mode '$sdc_mode' (user, config or shift)"
}

# Pins of the kit cells of the RTL wrappers, by instance name
proc kit_pins {pattern} {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} {
    error "efpga_top.sdc: no pin matches $pattern"
  }
  return $pins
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
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Modes
# ==========================================================================

switch $sdc_mode {
  user {
    # Test inputs held at their functional values
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The controller opens no configuration clock gate in user mode, so
    # every tile's cfg_clk is stopped at its root gate.
    set_case_analysis 0 [kit_pins *.u_cfg_gate.u_cell/ENA]
  }
  config {
    # Test inputs held at their functional values
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # The tile enables are cleared before any shift, so every tile's user
    # clock is stopped at its root gate while frames shift.
    set_case_analysis 0 [kit_pins *.u_user_gate.u_cell/ENA]
  }
  shift {
    # Scan shift with every root gate open
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# ==========================================================================
# Ports
# ==========================================================================

set clock_ports [get_ports {user_clk cfg_clk}]
set data_inputs [get_ports {user_rst_n cfg_rst_n user_in* reg_req reg_we reg_addr* reg_wdata* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3.0 [all_outputs]

# Shares of the period used outside the array
set user_port_share      0.45
set register_port_share  0.40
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
    error "efpga_top.sdc: unknown level in port share '$key'"
  }
  if {$level ne "efpga_top"} {
    continue
  }
  if {![info exists $name] || ![string match *_share $name]} {
    error "efpga_top.sdc: unknown port share '$key'"
  }
  set $name [expr {double($value)}]
}

source /opt/signoff/sdc.tcl
set user_reference [at_mean_arrival user_clk]
set cfg_reference  [at_mean_arrival cfg_clk]

# --------------------------------------------------------------------------
# User ports (user_clk)
# --------------------------------------------------------------------------

set user_inputs  [get_ports {user_in* user_rst_n}]
set user_outputs [get_ports user_out*]

set_input_delay  {*}$user_reference -max [expr {$user_port_share * $user_period}] $user_inputs
set_input_delay  {*}$user_reference -min 0                                      $user_inputs
set_output_delay {*}$user_reference -max [expr {$user_port_share * $user_period}] $user_outputs
set_output_delay {*}$user_reference -min 0                                      $user_outputs

# --------------------------------------------------------------------------
# Register port (cfg_clk)
# --------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* cfg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$cfg_reference -max [expr {$register_port_share * $cfg_period}] $register_inputs
set_input_delay  {*}$cfg_reference -min 0                                          $register_inputs
set_output_delay {*}$cfg_reference -max [expr {$register_port_share * $cfg_period}] $register_outputs
set_output_delay {*}$cfg_reference -min 0                                          $register_outputs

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

# The memory bits shift in chains 0 to 5 but run on the user clock in user
# mode, and the cells time their scan inputs whatever scan_en holds. With
# scan_en held low these paths carry no data, so they are bounded to one
# configuration cycle.
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from $cfg_scan_inputs -to [get_clocks user_clk] 4000.0
}

# ==========================================================================
# Clock crossings
# ==========================================================================

# The user-mode request and the tile enables cross to the mode register,
# and in config mode the shifting switch-box bits reach the output
# registers, which load 0 while the live flag is low. These are bounded to
# one user cycle, which in shift mode is the 10 ns shift cycle.
set user_cycle $user_period
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks user_clk] $user_cycle
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks user_clk]

# The live flag returns through the acknowledge synchronizer. The memory
# bits at the far end of each chain, written on the user clock, reach the
# readback buffers and reg_rdata, and fabric_live reaches the memory bits'
# data select, but the controller reads frames and shifts only in config
# mode, with the user clocks stopped. These are bounded to one
# configuration cycle, the shift cycle in shift mode.
set cfg_cycle $cfg_period
set_max_delay -ignore_clock_latency -from [get_clocks user_clk] -to [get_clocks cfg_clk] $cfg_cycle
set_false_path -hold -from [get_clocks user_clk] -to [get_clocks cfg_clk]

# ==========================================================================
# Reset level
# ==========================================================================

# The OR of the two reset levels holds the fabric from power-up, before any
# clock edge. It is high whenever user_rst_n is high, so it moves
# fabric_live only in the cycle before the first edge that samples
# user_rst_n low. What that edge captures is replaced from the next edge,
# but for a memory write, which is left undefined there (specification,
# section 6), so its paths are timed to the edge after. A fall then holds
# every gate by that edge, as reset_released does one edge earlier, and a
# rise opens them by the edge at which user_rst falls, while the flops are
# still held, which the clock root's release assertion checks. The hold
# checks stay at the launching edge. cfg_rst_n moves the level only while
# user_rst_n is low, and is bounded to one configuration cycle as an
# asynchronous input. The tile's budget for fabric_live covers the
# registered path alone.
set reset_level_pin [kit_pins u_clk_root.u_reset_hold.u_cell/Y]
set_multicycle_path 2 -setup -from [get_ports user_rst_n] -through $reset_level_pin
set_multicycle_path 1 -hold  -from [get_ports user_rst_n] -through $reset_level_pin
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] -through $reset_level_pin $cfg_cycle
