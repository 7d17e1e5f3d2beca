# ==========================================================================
# check_loops.tcl: the documented break points cut every fabric loop
# ==========================================================================

# The sign-off timer cuts loops at arcs of its own choice and does not
# follow set_disable_timing there, so this check disconnects the break
# points in the netlist itself and counts the loops that the timer still
# cuts.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz
                 OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz
                 SEQ_${flavour}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_verilog $::env(NETLIST)
link_design efpga_tile

# --------------------------------------------------------------------------
# Break points and their pins
# --------------------------------------------------------------------------

set break_points {
  *.u_sbox_join.u_cell    {A}
  *.u_hold_gate.u_cell    {A B}
  *.u_carry_select.u_cell {A1}
  *.u_lut_join.u_cell     {A}
}
if {[info exists ::env(KEEP_BREAK_POINT)]} {
  dict unset break_points $::env(KEEP_BREAK_POINT)
}

set cut 0
dict for {pattern pins} $break_points {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    puts "FAIL no cell matches $pattern"
    exit 1
  }
  foreach cell $cells {
    foreach pin $pins {
      set pin_object [get_pins [get_full_name $cell]/$pin]
      disconnect_pin [get_full_name [get_nets -of_objects $pin_object]] $pin_object
      incr cut
    }
  }
  puts [format "%-26s %6d cells" $pattern [llength $cells]]
}

# --------------------------------------------------------------------------
# Loops left
# --------------------------------------------------------------------------

sta::redirect_string_begin
report_disabled_edges
set report [sta::redirect_string_end]
set loops [llength [regexp -all -line -inline {loop$} $report]]
puts "pins cut $cut, loops left $loops"
if {$loops} {
  puts "FAIL loops remain once the break points are cut"
  exit 1
}
puts "PASS the break points cut every loop"
