# ==========================================================================
# global_route.tcl: global routing, congestion and timing repair
# ==========================================================================

source flow/open.tcl

if {[info exists repair_slew_max]} {
  set_max_transition $repair_slew_max [current_design]
}

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set congestion_report $build_dir/reports/${stage}_congestion.rpt
file delete $congestion_report

# An overflow stops the stage here, so detailed routing starts only from
# a clean global route
global_route -congestion_report_file $congestion_report -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_buffer]} {
  source flow/port_buffers.tcl
}

# Cells that repair moved or added are legalized and rerouted
global_route -start_incremental
source flow/fence_strip.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
source flow/report_timing.tcl
source flow/report_clocks.tcl

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
