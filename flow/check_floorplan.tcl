# ==========================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ==========================================================================

source flow/open.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set misses 0

proc verdict {name ok detail} {
  global misses
  if {$ok} {
    puts "check: PASS $name ($detail)"
  } else {
    puts "check: FAIL $name ($detail)"
    incr misses
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Centre of a pin and its layer
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      return [list $x $y [[$box getTechLayer] getName]]
    }
  }
  return {}
}

# --------------------------------------------------------------------------
# Cells and utilization
# --------------------------------------------------------------------------

set cell_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set slvt_share [expr {$cells ? double($slvt) / $cells : 0}]
verdict "SLVT share" [expr {$slvt_share <= $slvt_share_max}] \
  [format "%.1f%% of %d cells, at most %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_max}]]

if {$design eq "efpga_tile"} {
  set utilization_now [expr {$cell_area / $core_area}]
  verdict "utilization" [expr {$utilization_now >= $utilization - 0.01 && $utilization_now <= $utilization + $utilization_growth}] \
    [format "%.1f%% of the core, target %.0f%% plus up to %.0f points of repair" \
      [expr {100 * $utilization_now}] [expr {100 * $utilization}] [expr {100 * $utilization_growth}]]

  set ratio [expr {double([$die dy]) / [$die dx]}]
  verdict "aspect ratio" [expr {abs($ratio - $aspect_ratio) <= 0.02 * $aspect_ratio}] \
    [format "%.3f x %.3f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

if {$design eq "efpga_tile"} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [pin_place $name] x y layer
    if {[regexp {^(n_in|n_out|carry_out)} $name]} {
      set side north
      set ok [expr {$y >= [$die yMax] - 200}]
    } elseif {[regexp {^w_} $name]} {
      set side west
      set ok [expr {$x <= [$die xMin] + 200}]
    } elseif {[regexp {^e_} $name]} {
      set side east
      set ok [expr {$x >= [$die xMax] - 200}]
    } else {
      set side south
      set ok [expr {$y <= [$die yMin] + 200}]
    }
    if {!$ok} {
      lappend wrong "$name off the $side edge"
    }
  }

  # Partners across the tile: a tile above or beside meets them straight
  foreach {north south} [list carry_out carry_in] {
    lappend partners_x $north $south
  }
  for {set i 0} {$i < $tracks} {incr i} {
    lappend partners_x "n_out\[$i\]" "s_in\[$i\]" "n_in\[$i\]" "s_out\[$i\]"
  }
  foreach {north south} $partners_x {
    if {[lindex [pin_place $north] 0] != [lindex [pin_place $south] 0]} {
      lappend wrong "$north not above $south"
    }
  }
  set band [expr {double([$core dy]) / $clusters}]
  for {set bit 0} {$bit < $tracks * $clusters} {incr bit} {
    if {[lindex [pin_place "e_in\[$bit\]"] 1] != [lindex [pin_place "w_out\[$bit\]"] 1] ||
        [lindex [pin_place "e_out\[$bit\]"] 1] != [lindex [pin_place "w_in\[$bit\]"] 1]} {
      lappend wrong "e_in or e_out\[$bit\] not level with its west partner"
    }
    set cluster [expr {$bit / $tracks}]
    set y [lindex [pin_place "w_in\[$bit\]"] 1]
    if {$y < [$core yMin] + $cluster * $band || $y > [$core yMin] + ($cluster + 1) * $band} {
      lappend wrong "w_in\[$bit\] outside the band of cluster $cluster"
    }
  }
  verdict "pin sides" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "every pin on its edge and level with its partner"}]
}

if {$design eq "efpga_top"} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [pin_place [$bterm getName]] x y layer
    if {$y > [$die yMin] + 200} {
      lappend wrong "[$bterm getName] off the south edge"
    }
  }
  verdict "pin sides" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "every port on the south edge"}]
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set layer [lindex [pin_place [$bterm getName]] 2]
  set level [[[$db getTech] findLayer $layer] getRoutingLevel]
  if {[$bterm getSigType] eq "SIGNAL" && $level > $top_level} {
    lappend high "[$bterm getName] on $layer"
  }
  if {[$bterm getSigType] in {POWER GROUND} && $layer ne $supply_pin_layer} {
    lappend high "[$bterm getName] on $layer"
  }
}
set routing [split $signal_layers -]
verdict "routing layers" [expr {[llength $high] == 0 && [lindex $routing 1] eq $top_signal_layer}] \
  [expr {[llength $high] ? "[lindex $high 0]" : "signals up to $top_signal_layer ($signal_layers), supply pins on $supply_pin_layer"}]

# --------------------------------------------------------------------------
# Macros (top)
# --------------------------------------------------------------------------

if {$design eq "efpga_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }
  set wrong {}
  set xs {}
  set ys {}
  foreach inst $tiles {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] in [$inst getOrient]"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend wrong "[$inst getName] not fixed"
    }
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  for {set t 0} {$t < 8} {incr t} {
    set inst [$block findInst u_tile_$t]
    set box  [$inst getBBox]
    if {$t % 4 != 3} {
      set east [[[$block findInst u_tile_[expr {$t + 1}]] getBBox] xMin]
      if {[microns [expr {$east - [$box xMax]}]] > $channel_max} {
        lappend wrong "channel east of u_tile_$t is [microns [expr {$east - [$box xMax]}]] um"
      }
    }
    if {$t < 4} {
      set north [[[$block findInst u_tile_[expr {$t + 4}]] getBBox] yMin]
      if {[microns [expr {$north - [$box yMax]}]] > $channel_max} {
        lappend wrong "channel north of u_tile_$t is [microns [expr {$north - [$box yMax]}]] um"
      }
      if {[$box xMin] != [[[$block findInst u_tile_[expr {$t + 4}]] getBBox] xMin]} {
        lappend wrong "u_tile_[expr {$t + 4}] not above u_tile_$t"
      }
    }
  }
  verdict "tiles" [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "8 tiles in R0, channels at most $channel_max um"}]

  # Only buffers, taps and ties stand between and beside the tiles
  set array_bottom [lindex [lsort -integer $ys] 0]
  set stray {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [[$inst getBBox] yMin] < $array_bottom} {
      continue
    }
    if {![regexp {^(BUF|INV|HB|TAP|TIE|DECAP|FILL)} [$master getName]]} {
      lappend stray [$inst getName]
    }
  }
  verdict "channels" [expr {[llength $stray] == 0}] \
    [expr {[llength $stray] ? "[llength $stray] logic cells beside the tiles, such as [lindex $stray 0]" : "only buffers, taps and ties beside the tiles"}]
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Walk each chain from its scan_in port to its scan_out port, through
# scan flops, the tiles' own chains and the buffers that repair put on
# the way. Returns the next scan input pin, the output port, or NULL.
proc next_stop {net chain out depth} {
  if {[lsearch -exact [$net getBTerms] $out] >= 0} {
    return $out
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $pin eq "scan_in\[$chain\]"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set stop [next_stop [$output getNet] $chain $out [expr {$depth - 1}]]
          if {$stop ne "NULL"} {
            return $stop
          }
        }
      }
    }
  }
  return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set visited 0
set broken {}
foreach clock {cfg_clk user_clk} {
  foreach chain $scan_chains($clock) {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out    [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    while {1} {
      set stop [next_stop $net $chain $out 16]
      if {$stop eq $out} {
        break
      }
      if {$stop eq "NULL"} {
        lappend broken "chain $chain stops at net [$net getName]"
        break
      }
      set inst [$stop getInst]
      if {[[$inst getMaster] isBlock]} {
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      } else {
        incr length
        set net [[$inst findITerm QN] getNet]
      }
      if {$length > $scan_flops} {
        lappend broken "chain $chain runs in a loop"
        break
      }
    }
    incr visited $length
    puts "check: chain $chain on $clock holds $length flops"
  }
}
verdict "scan chains" [expr {[llength $broken] == 0 && $visited == $scan_flops}] \
  [expr {[llength $broken] ? [lindex $broken 0] : "$visited of $scan_flops scan flops on [expr {[llength $scan_chains(cfg_clk)] + [llength $scan_chains(user_clk)]}] chains"}]

if {$misses > 0} {
  puts "check: $misses checks failed"
  exit 1
}
puts "check: all passed"
