# ==========================================================================
# laypnr_hooks.tcl: laypnr's own options at the flow's hook points
# ==========================================================================

# Clock tree bounds. The builder spends skew on timing unless -max_skew
# bounds it, and -max_sink_slew holds the slew at the register pins.
proc clock_tree_options {} {
  global clock_max_skew clock_max_slew
  return [list -max_skew $clock_max_skew -max_sink_slew $clock_max_slew]
}

# Opens, dead ends and rings traced by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
