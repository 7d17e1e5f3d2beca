# ==========================================================================
# fill.tcl: filler cells, final database and routed timing
# ==========================================================================

source flow/open.tcl

# Every gap in the rows gets a filler, taps and endcaps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose

# The DEF is written before extraction, which drops the router's patches
write_db      $build_dir/$stage.odb
write_def     $build_dir/$stage.def
write_verilog $build_dir/$stage.v
file copy -force $build_dir/$stage.odb $build_dir/final.odb
file copy -force $build_dir/$stage.def $build_dir/final.def
file copy -force $build_dir/$stage.v   $build_dir/final.v

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

# The extractor refuses a layout with shorts. The timing below then rests
# on placement estimates, and the report says so.
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
  puts "fill: not extracted ($message), so timing uses placement estimates"
  estimate_parasitics -placement
} else {
  write_spef $build_dir/final.spef
  read_spef  $build_dir/final.spef
}
report_design_area
source flow/report_timing.tcl
source flow/report_clocks.tcl
