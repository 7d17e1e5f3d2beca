# ==========================================================================
# cts.tcl: clock trees, timing repair at both corners
# ==========================================================================

# The constraints are read with ideal clocks until the tree stands
set ::clock_tree_built 0
source flow/open.tcl

# Clock wires are estimated on their own layer, not at the platform's
# average, which is nearly three times as resistive
set_wire_rc -clock -layer $clock_wire_layer

# Own user-clock trunk at the top, which the tree builder keeps
if {[info exists clock_trunk_cell]} {
  source flow/clock_trunk.tcl
}
clock_tree_synthesis {*}[clock_tree_options] {*}$clock_tree_args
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
# loads only while it is free. The same holds for the test enable where
# the level names one.
set test_ports [list $scan_enable]
if {[info exists test_enable]} {
  lappend test_ports $test_enable
}
set held_cases {}
foreach name $test_ports {
  set port [get_ports $name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    unset_case_analysis $port
    lappend held_cases $value $port
  }
}

# The timer keeps a freed port's constant until it next updates, and
# repair_design then left the root gates' test enables at 412 ps of slew,
# so the top's nets are estimated again first. The tile's stage is left
# as it was built.
if {[info exists test_enable]} {
  estimate_parasitics -placement
}
repair_design
foreach {value port} $held_cases {
  set_case_analysis $value $port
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
