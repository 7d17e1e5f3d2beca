# ==========================================================================
# detailed_route.tcl: detailed routing and antenna check
# ==========================================================================

source flow/open.tcl

set drc_report $build_dir/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# The kit has no antenna rules, so this counts nothing on ASAP7
set antenna_violations [check_antennas -report_file $build_dir/reports/${stage}_antenna.rpt]
puts "detailed route: $antenna_violations antenna violations"

# A route with violations goes on to the later stages, so that the flow
# reaches GDS as far as it can; the flow check fails on every violation
# that the pending list does not name
if {$violations > 0} {
  puts "detailed route: $violations violations left, listed in $drc_report"
}

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
