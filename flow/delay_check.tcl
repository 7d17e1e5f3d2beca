# ==========================================================================
# delay_check.tcl: flat timing of the delay table's worked example
# ==========================================================================

source flow/common.tcl

set tile_dir $::env(TILE_DIR)
set top_dir  $::env(TOP_DIR)
set corner   $::env(CORNER)

foreach lib [kit_libs $corner $vt_all] {
  read_liberty $lib
}
read_verilog $tile_dir/final.v
read_verilog $top_dir/final.v
link_design -hier efpga_top

set tile_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == efpga_tile" *] {get_full_name $cell}]]
if {[llength $tile_names] != 8} {
  error "delay check: [llength $tile_names] instances of efpga_tile, not 8"
}

# --------------------------------------------------------------------------
# Break points
# --------------------------------------------------------------------------

# The tile's break points in every tile, then the route's own switch-box
# join and the joins of the LUT inputs that its wire reaches. The east
# wire 0 of u_tile_0's cluster 0 enters u_tile_1 as w_in[0], turns north
# in that tile's cluster 0, and is read by cluster 1's crossbar as its
# south track 0. Enabling these arcs closes no loop, since every ring of
# switch boxes crosses a tile's west or east edge.
proc kit_cells {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    error "delay check: no cell matches $pattern"
  }
  return $cells
}

set channel [open constraints/efpga_tile.sdc]
set break_points [regexp -all -line -inline {^set_disable_timing .*$} [read $channel]]
close $channel
foreach command $break_points {
  eval $command
}

proc named {objects pattern} {
  set found {}
  foreach object $objects {
    if {[string match $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  if {![llength $found]} {
    error "delay check: nothing matches $pattern"
  }
  return $found
}

set first_join  [named [kit_cells *.u_sbox_join.u_cell] {u_tile_0/gen_cluster?0?.u_cluster.u_sbox.gen_side?1?.gen_wire?0?.*}]
set second_join [named [kit_cells *.u_sbox_join.u_cell] {u_tile_1/gen_cluster?0?.u_cluster.u_sbox.gen_side?2?.gen_wire?0?.*}]
set lut_joins   [named [kit_cells *.u_lut_join.u_cell] {u_tile_1/gen_cluster?1?.*}]
unset_disable_timing -from A -to Y $second_join
unset_disable_timing -from A -to Y $lut_joins

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

foreach name $tile_names {
  read_spef -path $name $tile_dir/final.spef
}
read_spef $top_dir/final.spef

# The top's constraints in mode user, read with the tiles' clock pins
# held as at the top's own sign-off, and the table's settings: nominal
# delays and no uncertainty
set ::clock_tree_built 1
proc tile_pins {port} {
  global tile_names
  return [get_pins [lmap name $tile_names {string cat $name/$port}]]
}
set tile_clock_pins [concat [tile_pins user_clk] [tile_pins cfg_clk]]
set_case_analysis 0 $tile_clock_pins
read_sdc constraints/efpga_top.sdc
unset_case_analysis $tile_clock_pins
set_case_analysis 0 [tile_pins scan_en]
set_case_analysis 0 [tile_pins test_mode]
unset_timing_derate
set_clock_uncertainty -setup 0 [get_clocks user_clk]
set_clock_uncertainty -hold  0 [get_clocks user_clk]

with_output_to_variable disabled {report_disabled_edges}
foreach line [regexp -all -line -inline {^.*, loop$} $disabled] {
  if {![regexp {constraint|constant} $line]} {
    error "delay check: the timer cuts a loop of its own, $line"
  }
}

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# Setup as the period less the slack, which is the sum of the table's
# rule, and hold as the slack
set period [get_property [get_clocks user_clk] period]
set flops  [named [get_pins -of_objects [kit_cells *.u_slice.registered_inverted*] -filter "lib_pin_name == D"] \
              {u_tile_1/gen_cluster?1?.*}]
set options [list \
  -from [named [kit_cells *.u_slice.registered_inverted*] {u_tile_0/gen_cluster?0?.*}] \
  -through [get_pins -of_objects $first_join  -filter "lib_pin_name == Y"] \
  -through [get_pins -of_objects $second_join -filter "lib_pin_name == A"] \
  -through [get_pins -of_objects $lut_joins   -filter "lib_pin_name == A"] \
  -to $flops]

set channel [open $::env(DELAY_CHECK).part w]
puts $channel [join {corner setup_ps hold_ps setup_start setup_end} \t]
set figures {}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side {*}$options -group_path_count 1]
  if {![llength $paths]} {
    error "delay check: no $side path along the example route"
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  lappend figures [expr {$side eq "max" ? $period - $slack : $slack}]
  if {$side eq "max"} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
  }
  report_checks -path_delay $side {*}$options -format full_clock_expanded -digits 2
}
puts $channel [join [list $corner [format %.2f [lindex $figures 0]] [format %.2f [lindex $figures 1]] $start $end] \t]
close $channel
file rename -force $::env(DELAY_CHECK).part $::env(DELAY_CHECK)
