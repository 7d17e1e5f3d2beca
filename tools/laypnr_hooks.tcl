# ==========================================================================
# laypnr_hooks.tcl: laypnr's own options at the flow's hook points
# ==========================================================================

# Clock tree bounds. The builder spends skew on timing unless -max_skew
# bounds it, and -max_sink_slew holds the slew at the register pins.
proc clock_tree_options {} {
  global clock_max_skew clock_max_slew
  return [list -max_skew $clock_max_skew -max_sink_slew $clock_max_slew]
}

# Repair effort and the area that a point of the period may cost, where a
# level or grade sets them (repair_effort, repair_area_weight). Each stage
# sets them whether or not its database kept them.
proc repair_settings {} {
  global repair_effort repair_area_weight
  set options {}
  if {[info exists repair_effort]} {
    lappend options -effort $repair_effort
  }
  if {[info exists repair_area_weight]} {
    lappend options -area_per_period $repair_area_weight
  }
  if {[llength $options]} {
    set_opt_config {*}$options
  }
}

# Opens, dead ends and rings traced by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
