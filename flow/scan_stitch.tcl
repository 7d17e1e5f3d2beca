# ==========================================================================
# scan_stitch.tcl: scan chains stitched by clock and location
# ==========================================================================

source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock of each scan flop
# --------------------------------------------------------------------------

# Ports that reach a net through buffers, clock gates and the memory
# slice's clock OR. A clock gate passes only its clock input.
proc clock_ports {net} {
  global clock_ports_seen
  set name [$net getName]
  if {[info exists clock_ports_seen($name)]} {
    return $clock_ports_seen($name)
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      set pin [[$input getMTerm] getName]
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [[$driver getMaster] getName]] && $pin ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set clock_ports_seen($name) [lsort -unique $ports]
  return $clock_ports_seen($name)
}

set flops(cfg_clk)  {}
set flops(user_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  if {"cfg_clk" in $ports} {
    lappend flops(cfg_clk) $inst
  } elseif {"user_clk" in $ports} {
    lappend flops(user_clk) $inst
  } else {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# Columns of equal width, up the even ones and down the odd ones. Each
# chain takes two columns' worth of flops, so it starts and ends at the
# south edge, where its ports are.
proc serpentine {insts columns} {
  global block
  set core  [$block getCoreArea]
  set x_low [$core xMin]
  set width [expr {double([$core xMax] - $x_low) / $columns}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $x_low) / $width))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

set buffer_master [$db findMaster $scan_buffer]
set stitched {}
foreach clock {cfg_clk user_clk} {
  set chains  $scan_chains($clock)
  set ordered [serpentine $flops($clock) [expr {2 * [llength $chains]}]]
  set count   [llength $ordered]
  set part    0
  foreach chain $chains {
    set first [expr {$count * $part / [llength $chains]}]
    set last  [expr {$count * ($part + 1) / [llength $chains] - 1}]
    incr part
    set members [lrange $ordered $first $last]

    # A synchronizer's first stage never ends a chain
    set tail [lindex $members end]
    foreach pattern $scan_tail_avoid {
      if {[string match $pattern [$tail getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
    }

    # The chain starts where scan_out now gets its value: the scan_in port
    # behind a tie cell in the tile, the last tile's chain at the top
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net   [$out_bterm getNet]
    set head      "NULL"
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        } else {
          set head $out_net
        }
      }
    }
    if {$head eq "NULL"} {
      set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      # The old net keeps driving the chain's head, under a name that no
      # longer reads as the port's
      $out_bterm disconnect
      $out_net rename "scan_head_$chain"
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $out_bterm connect $out_net
    }

    set previous $head
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [[$out_bterm getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $chain on $clock, [llength $members] flops"
    lappend stitched $chain [llength $members]
  }
}

# Every scan input must now be driven
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] has no scan input"
  }
}

set report [open $build_dir/reports/scan_chains.rpt w]
foreach {chain length} $stitched {
  puts $report "chain $chain $length"
}
close $report

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
