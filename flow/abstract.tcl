# ==========================================================================
# abstract.tcl: block abstract and one corner's timing view
# ==========================================================================

# Run once a corner: with several corners loaded, every view would take
# the slow corner's clock-to-output. The constraints are read without
# port drivers, whose delay the model would add to every arc.
source flow/open.tcl

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/${stage}.spef
read_spef  $build_dir/${stage}.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Clock arrival and slew at this corner
source flow/report_clocks.tcl
