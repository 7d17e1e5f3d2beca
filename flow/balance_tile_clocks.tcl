# ==========================================================================
# balance_tile_clocks.tcl: tile clock pins and the strip's delay chain
# ==========================================================================

# Without a trunk of its own the tree builder gave each tile's gated
# branch its own tree and evened them out only by the depth of the gates
# in the root's tree, which left the pins 50 ps apart at SS (R12). Buffers
# go in front of the early pins, one a round, until every pin lies within
# the tolerance of the latest. The trunk of clock_trunk.tcl evens out
# the pins with held cells, and a round only catches a pin that it
# leaves early.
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

# --------------------------------------------------------------------------
# Strip registers against the tiles' registers
# --------------------------------------------------------------------------

# The strip's user-clock registers are brought within the tolerance of
# the tiles' registers: the tiles' mean pin arrival plus the tile's
# insertion delay, which the tile's clock report at this corner gives.
# Without the trunk the builder left them over 120 ps early at SS (R14).
set scene [lindex $corners 0]
set tile_report [open $tile_dir/reports/abstract_${scene}_clocks.rpt]
set tile_insertion ""
foreach line [split [read $tile_report] "\n"] {
  regexp "^$tile_clock_pin\\s+$scene\\s.*\\smean\\s+(\[0-9.\]+)" $line -> tile_insertion
}
close $tile_report
if {$tile_insertion eq ""} {
  error "strip clocks: no $tile_clock_pin insertion at $scene in the tile's clock report"
}

set strip_registers {}
foreach pin [all_registers -clock $tile_clock_pin -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match u_tile_* [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
    lappend strip_registers [get_full_name $pin]
  }
}
if {![llength $strip_registers]} {
  error "strip clocks: no strip register on $tile_clock_pin"
}

# Stages of the strip's delay chain, in order from the root
proc strip_chain {} {
  set stages {}
  set next {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match strip_clock_chain* [$inst getName]]} {
      lappend stages $inst
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set next [[$iterm getInst] getName] $inst
        }
      }
    }
  }
  set ordered {}
  foreach inst $stages {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![string match strip_clock_chain* $driver]} {
      set ordered [list $inst]
    }
  }
  while {[llength $ordered] && [dict exists $next [[lindex $ordered end] getName]]} {
    lappend ordered [dict get $next [[lindex $ordered end] getName]]
  }
  return $ordered
}

# Mean SS arrival of the strip's registers, and the aim: the tiles' mean
# pin arrival, the tile's insertion and the offset for routing
proc strip_arrivals {} {
  global pins strip_registers tile_clock_pin scene tile_insertion strip_clock_offset
  estimate_parasitics -placement
  set pin_sum 0.0
  foreach pin $pins {
    set pin_sum [expr {$pin_sum + [tile_pin_arrival [get_pins $pin] $tile_clock_pin $scene]}]
  }
  set strip_sum 0.0
  foreach pin $strip_registers {
    set strip_sum [expr {$strip_sum + [tile_pin_arrival [get_pins $pin] $tile_clock_pin $scene]}]
  }
  return [list [expr {$strip_sum / [llength $strip_registers]}] \
    [expr {$pin_sum / [llength $pins] + $tile_insertion + $strip_clock_offset}]]
}

# Whole stages at the chain's end first, one a round, until the strip's
# registers lie no earlier than the band and less than a stage late.
# A round that would turn the other way ends it, so it cannot swing.
set stages_added   0
set stages_removed 0
set direction 0
for {set round 0} {$round < $tile_clock_rounds} {incr round} {
  lassign [strip_arrivals] strip_mean target
  set chain [strip_chain]
  puts [format "strip clocks: round %d, %d chain stages, strip registers at %.1f ps, aim %.1f ps (%s)" \
    $round [llength $chain] $strip_mean $target $scene]
  if {$strip_mean < $target - $strip_clock_band} {
    set step 1
  } elseif {$strip_mean > $target + $strip_clock_tolerance} {
    set step -1
  } else {
    break
  }
  if {$direction != 0 && $step != $direction} {
    break
  }
  set direction $step

  # The last stage's loads go over to its input net, or to a new stage.
  # Both nets stay held against the builder.
  set last      [lindex $chain end]
  set input_net [[$last findITerm A] getNet]
  set last_net  [[$last findITerm Y] getNet]
  set loads {}
  foreach iterm [$last_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {$step < 0} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $last_net
    incr stages_removed
    continue
  }
  # The repair refuses a held load, so the held branch cells behind the
  # chain are freed for the insertion and held again after it
  set held_loads {}
  foreach iterm $loads {
    set load_inst [$iterm getInst]
    if {[$load_inst isDoNotTouch]} {
      lappend held_loads [$load_inst getName]
      unset_dont_touch [get_cells [$load_inst getName]]
    }
  }
  unset_dont_touch [get_nets [$last_net getName]]
  lassign [$last getLocation] x y
  set buffer [insert_buffer -buffer_cell $strip_delay_cell \
    -load_pins [get_pins [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name strip_clock_chain -net_name strip_clock_chain]
  set inst [$block findInst [get_full_name $buffer]]
  [$block findGroup strip] addInst $inst
  set_dont_touch $buffer
  set_dont_touch [get_nets [$last_net getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  foreach name $held_loads {
    set_dont_touch [get_cells $name]
  }
  incr stages_added
}

# Then stages from the chain's end go up the sizes, each faster than the
# last, one step a round, until the strip lies within the band
set resized 0
set chain [strip_chain]
lassign [strip_arrivals] strip_mean target
for {set index [expr {[llength $chain] - 1}]} {$index >= 0 && $strip_mean > $target + $strip_clock_band} {incr index -1} {
  set name [[lindex $chain $index] getName]
  set size [lsearch $strip_delay_sizes [[[lindex $chain $index] getMaster] getName]]
  while {$size + 1 < [llength $strip_delay_sizes] && $strip_mean > $target + $strip_clock_band} {
    incr size
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] [lindex $strip_delay_sizes $size]
    set_dont_touch [get_cells $name]
    incr resized
    lassign [strip_arrivals] strip_mean target
  }
}
puts [format "strip clocks: %d chain stages, %d added, %d removed, %d resized, strip registers at %.1f ps, aim %.1f ps" \
  [llength [strip_chain]] $stages_added $stages_removed $resized $strip_mean $target]
if {$stages_added || $resized} {
  source flow/fence_strip.tcl
  detailed_placement
}
