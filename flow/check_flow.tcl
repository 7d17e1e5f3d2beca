# ==========================================================================
# check_flow.tcl: constraints, layout and slack of the last stage
# ==========================================================================

# --------------------------------------------------------------------------
# Queries that match nothing
# --------------------------------------------------------------------------

# While the constraints are read, each pattern of an object query is
# tried alone, so that a name that matches nothing is caught even beside
# names that do. Queries by -of_objects are left alone.
set unmatched {}
set counting  0
rename ::read_sdc ::flow_read_sdc
proc ::read_sdc {args} {
  set ::counting 1
  catch {uplevel 1 [list ::flow_read_sdc {*}$args]} result options
  set ::counting 0
  return -options $options $result
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    if {$::counting && "-of_objects" ni $args && "-quiet" ni $args && [llength $args] > 0} {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [::flow_QUERY -quiet {*}$options [list $pattern]]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return [::flow_QUERY {*}$args]
  }]
}

source flow/open.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set failed 0

# Pending rows: a key without a colon, then the figure and its reason
set pending {}
if {[file exists $::env(PENDING)]} {
  set channel [open $::env(PENDING)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(flow_\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
}
set level_key [string map {efpga_ {}} $design]

proc verdict {kind ok detail} {
  global failed pending level_key
  set key flow_${level_key}_$kind
  if {$ok} {
    puts "flow check: PASS    $key ($detail)"
  } elseif {[dict exists $pending $key]} {
    puts "flow check: PENDING $key ($detail; listed: [dict get $pending $key])"
  } else {
    puts "flow check: FAIL    $key ($detail)"
    incr failed
  }
}

proc first {items} {
  return [expr {[llength $items] ? ", such as [lindex $items 0]" : ""}]
}

verdict constraints [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries of the constraints match nothing[first $unmatched]"

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# Each mode stops some clocks by case analysis, so an endpoint fails only
# where no mode times it. A session for each further mode lists its own
# untimed endpoints first, and the main mode's session compares them.
set setup_report $build_dir/reports/flow_check_setup_$sdc_mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
set untimed {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend untimed $name
  }
}
close $channel
set untimed [lsort -unique $untimed]
set channel [open $build_dir/reports/flow_check_untimed_$sdc_mode.txt w]
puts $channel [join $untimed "\n"]
close $channel

if {[info exists ::env(FLOW_CHECK_MODE_ONLY)]} {
  puts "flow check: $sdc_mode mode leaves [llength $untimed] endpoints untimed"
  exit [expr {$failed > 0}]
}

set modes_read $sdc_mode
set missing_modes {}
foreach other $::env(FLOW_CHECK_MODES) {
  set file $build_dir/reports/flow_check_untimed_$other.txt
  if {![file exists $file] || [file mtime $file] < [file mtime $::env(INPUT)]} {
    lappend missing_modes $other
    continue
  }
  set channel [open $file]
  set theirs [split [string trim [read $channel]] "\n"]
  close $channel
  set untimed [lmap name $untimed { expr {$name in $theirs ? $name : [continue]} }]
  lappend modes_read $other
}
verdict endpoints [expr {[llength $untimed] == 0 && [llength $missing_modes] == 0}] \
  "[llength $untimed] endpoints or register clock pins untimed in every mode ([join $modes_read {, }])[first $untimed][expr {[llength $missing_modes] ? ", no list for [join $missing_modes {, }]" : ""}]"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set die  [$block getDieArea]
set grid [expr {max(1, round([[$db getTech] getManufacturingGrid]))}]
set macros {}
set wrong  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend wrong "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend wrong "$name off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend wrong "$name in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name not fixed ([$inst getPlacementStatus])"
  }
}
proc overlap {one other} {
  set a [$one getBBox]
  set b [$other getBBox]
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}
foreach one $macros {
  foreach other $macros {
    if {$one ne $other && [overlap $one $other]} {
      lappend wrong "[$one getName] overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach macro $macros {
    if {[overlap $inst $macro]} {
      lappend wrong "[$inst getName] over [$macro getName]"
    }
  }
}
verdict macros [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] faults[first $wrong]"

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
    lappend grid_faults "[$net getName]: $message"
  }
}
verdict supply [expr {[llength $open_supplies] == 0 && [llength $grid_faults] == 0}] \
  "[llength $open_supplies] supply pins on no supply net[first $open_supplies], [llength $grid_faults] grid faults[first $grid_faults]"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# A signal net with two pins or more needs wire. Before detailed routing
# nothing has wire, and the check fails.
set unrouted {}
set routed   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
set open_wiring [wiring_faults]
if {$open_wiring eq ""} {
  set open_wiring 0
  set wiring_note "wiring not traced"
} else {
  set wiring_note "$open_wiring faults in the wiring"
}
verdict route [expr {[llength $unrouted] == 0 && $open_wiring == 0}] \
  "$routed nets routed, [llength $unrouted] unrouted[first $unrouted], $wiring_note"

set drc_report $build_dir/reports/flow_check_drc.rpt
file delete $drc_report
if {$routed > 0} {
  drt::check_drc -output_file $drc_report
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  verdict drc [expr {$markers == 0}] "$markers router DRC violations, listed in $drc_report"
} else {
  verdict drc 0 "no wires to check"
}

# --------------------------------------------------------------------------
# Slack of the last stage
# --------------------------------------------------------------------------

set slack_file $build_dir/reports/$::env(FLOW_STAGE)_slack.txt
if {![file exists $slack_file]} {
  verdict setup 0 "no slack report $slack_file"
  verdict hold  0 "no slack report $slack_file"
} else {
  set channel [open $slack_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach kind {setup hold} {
    set worst {}
    set where {}
    foreach line $lines {
      if {[regexp "^$kind\\s+(\\S+)\\s+worst\\s+(\\S+)\\s+total\\s+(\\S+)" $line -> scene slack total]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "$scene, total $total ps"
        }
      }
    }
    if {$worst eq ""} {
      verdict $kind 0 "no $kind slack in $slack_file"
    } else {
      verdict $kind [expr {$worst >= 0}] "worst $worst ps at $::env(FLOW_STAGE) ($where)"
    }
  }
}

if {$failed > 0} {
  puts "flow check: $failed checks failed"
  exit 1
}
puts "flow check: all passed or pending"
