# ==========================================================================
# cts.tcl: clock trees, timing repair at both corners
# ==========================================================================

# The constraints are read with ideal clocks until the tree stands
set ::clock_tree_built 0
source flow/open.tcl

# Clock wires are estimated on their own layer, not at the platform's
# average, which is nearly three times as resistive
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis {*}[clock_tree_options]
report_cts -out_file $build_dir/reports/${stage}_cts.rpt

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists repair_slew_max]} {
  set_max_transition $repair_slew_max [current_design]
}
estimate_parasitics -placement

# Tile clock pins evened out ahead of repair, at the top alone
if {[info exists tile_clock_delay_cell]} {
  source flow/balance_tile_clocks.tcl
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The scan enable is held in the functional modes, so repair sees its
# loads only while it is free
set scan_enable_port [get_ports $scan_enable]
set scan_enable_case [sta::pin_case_logic_value [sta::get_port_pin $scan_enable_port]]
if {$scan_enable_case in {0 1}} {
  unset_case_analysis $scan_enable_port
}
repair_design
if {$scan_enable_case in {0 1}} {
  set_case_analysis $scan_enable_case $scan_enable_port
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/fence_strip.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
