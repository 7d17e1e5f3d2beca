# ==========================================================================
# views.tcl: hand-off views of a finished level
# ==========================================================================

# A session writes either one mode's constraints, or one corner's
# parasitics and timing model, with the slow corner adding the abstract
# and the netlists. The timing models are written from constraints without
# port drivers, whose delay the model would add to every arc.
source flow/open.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The writer's own header line gives way to one that names the make
# target, so that the committed views read the same after any tool change
proc mark_view {file open close} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
  set channel [open $file w]
  puts $channel [string trimright "$open [file tail $file]: hand-off view written by make views $close"]
  puts -nonewline $channel $text
  close $channel
}

if {[info exists ::env(VIEW_MODE)]} {

  # Constraints of one mode. The writer names the session's library in
  # each set_driving_cell, which a session at another corner would not
  # find, so only the cell is kept.
  set sdc_file $views_dir/${design}_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $sdc_file
  set channel [open $sdc_file]
  regsub -all {set_driving_cell -library \S+ } [read $channel] {set_driving_cell } constraints
  close $channel
  set channel [open $sdc_file w]
  puts -nonewline $channel $constraints
  close $channel
  mark_view $sdc_file "#" ""

} else {

  # Parasitics and timing model of one corner
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/${design}_$corner.spef
  read_spef  $views_dir/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  mark_view $views_dir/${design}_$corner.lib "/*" "*/"

  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    mark_view $views_dir/$design.lef "#" ""

    # Cells with no signal pin (fill, decap, taps) stay out of the netlists
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical_cells {}
    dict for {name master} $masters {
      set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
      if {1 ni $signals} {
        lappend physical_cells $name
      }
    }
    write_verilog -remove_cells $physical_cells $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $views_dir/$design.pg.v
  }
}
