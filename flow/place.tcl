# ==========================================================================
# place.tcl: placement with scan, repair and legalization
# ==========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# Scan nets and their output buffers join the placement
global_placement -incremental -density $place_density

# Port buffers
if {[info exists port_buffer]} {
  source flow/port_buffers.tcl
}
if {[info exists repair_slew_max]} {
  set_max_transition $repair_slew_max [current_design]
}

# Slew, load and fanout. The scan enable is held by case analysis in the
# functional modes, which hides its loads from repair, so it is freed for
# the repair and held again after it.
estimate_parasitics -placement
set scan_enable_port [get_ports $scan_enable]
set scan_enable_case [sta::pin_case_logic_value [sta::get_port_pin $scan_enable_port]]
if {$scan_enable_case in {0 1}} {
  unset_case_analysis $scan_enable_port
}
repair_design
if {$scan_enable_case in {0 1}} {
  set_case_analysis $scan_enable_case $scan_enable_port
}

# Setup repair here already, because the fixed paths are one cycle by the
# specification and the clock tree stage starts from what placement leaves
repair_timing -setup

source flow/fence_strip.tcl
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
source flow/report_timing.tcl

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
file copy -force $build_dir/$stage.def $build_dir/placed.def
