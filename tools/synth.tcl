# ==========================================================================
# synth.tcl: gatesyn script for one level
# ==========================================================================

# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC RTL_FILES..
set level     [lindex $argv 0]
set out_dir   [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

source flow/common.tcl
source flow/$level.tcl
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first file sets the units, and macro views come last
foreach lib [kit_libs SS $synth_flavours] {
  read_liberty $lib
}
if {[info exists synth_macro_libs]} {
  foreach lib $synth_macro_libs {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# --------------------------------------------------------------------------
# Registers and hierarchy
# --------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off's RTL
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist is flat, with the names that the constraints use. A run for
# the counts by unit keeps every module and writes reports alone.
set unit_counts [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$unit_counts} {
  set_keep_hierarchy -all
}

# --------------------------------------------------------------------------
# Read and constrain
# --------------------------------------------------------------------------

set read_options {}
if {[info exists synth_blackboxes]} {
  foreach box $synth_blackboxes {
    lappend read_options -blackbox $box
  }
}
read_rtl -top $design {*}$read_options {*}$rtl_files
link_design $design

# Kit cells of the RTL are named by the constraints, so none may change
set kit_pattern *.u_cell
if {$unit_counts} {
  set kit_pattern */u_cell
}
set kit_cells [get_cells -hierarchical $kit_pattern]
puts "kit cells kept: [llength $kit_cells]"
set_dont_touch $kit_cells

# The constraints read the sign-off helper for port delays
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# A level's synth_effort setting may ask for a longer search
set effort medium
if {[info exists synth_effort]} {
  set effort $synth_effort
}
synthesize -effort $effort
report_results
if {$unit_counts} {
  report_cell_usage > $out_dir/reports/synth_units.rpt
  exit 0
}
report_results                     > $out_dir/reports/synth_results.rpt
report_cell_usage                  > $out_dir/reports/synth_cells.rpt
report_estimate -path_count 4      > $out_dir/reports/synth_estimate.rpt
report_checks -path_count 20       > $out_dir/reports/synth_checks.rpt

write_netlist $out_dir/synth.v
write_register_record $out_dir/reports/synth_registers.tsv
