# ==========================================================================
# balance_tile_clocks.tcl: delay buffers before the early tile clock pins
# ==========================================================================

# The tree builder gives each tile's gated branch its own tree and evens
# them out only by the depth of the gates in the root's tree, which left
# the pins 50 ps apart at SS. Buffers go in front of the early pins, one a
# round, until every pin lies within the tolerance of the latest.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc tile_pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "tile clocks: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Tile clock pins
set pins {}
foreach pin [get_pins u_tile_*/$tile_clock_pin] {
  lappend pins [get_full_name $pin]
}
set delay_buffers {}
for {set round 0} {$round < $tile_clock_rounds} {incr round} {
  # Arrivals at the slow corner
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $pins {
    dict set arrivals $pin [tile_pin_arrival [get_pins $pin] $tile_clock_pin [lindex $corners 0]]
  }
  set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "tile clocks: round %d, pins %.1f to %.1f ps at %s" $round $earliest $latest [lindex $corners 0]]

  set early_pins {}
  dict for {pin arrival} $arrivals {
    if {$latest - $arrival > $tile_clock_tolerance} {
      lappend early_pins $pin
    }
  }
  if {![llength $early_pins]} {
    break
  }

  # One buffer just below each early pin, in the strip or the row channel
  foreach pin $early_pins {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set below [expr {$y / double($dbu) - $macro_halo - $row_height}]
    set buffer [insert_buffer -buffer_cell $tile_clock_delay_cell -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] $below] \
      -buffer_name tile_clock_delay -net_name tile_clock_delay]
    lappend delay_buffers $buffer
  }
}

# Repair moves cells that drive tile pins or sit on weak rails, and took
# two of these buffers 35 um away from their pins, so they are fenced and
# legalized now and then held in place. The legalizer keeps every cell
# outside the strip's group out of the strip.
if {[llength $delay_buffers]} {
  source flow/fence_strip.tcl
  detailed_placement
  foreach buffer $delay_buffers {
    [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
  }
}
puts "tile clocks: [llength $delay_buffers] delay buffers"
