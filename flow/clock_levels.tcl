# ==========================================================================
# clock_levels.tcl: clock tree levels, cells and insertion by clock
# ==========================================================================

source flow/open.tcl

if {!$::clock_tree_built} {
  error "clock_levels.tcl: set CLOCK_TREE_BUILT=1, the levels need propagated clocks"
}

# Extracted wires where a routed level gives them
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Walk
# --------------------------------------------------------------------------

# Names of the clocks that reach a pin
proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Cells from the clock port to a pin, port side first. A cell with two
# clock inputs (the memory OR) is left by the input that this clock
# reaches, so each clock counts its own way through it.
proc clock_path {pin clock_name} {
  set path {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "clock_levels.tcl: [get_full_name $pin] is not connected"
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      return $path
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock_levels.tcl: net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set path [linsert $path 0 $cell]
    set pin {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {$clock_name in [pin_clocks $input]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      error "clock_levels.tcl: $clock_name enters no input of [get_full_name $cell]"
    }
  }
}

# Latency midway between early and late, as report_clocks.tcl counts it
proc pin_latency {pin clock_name scene_option} {
  with_output_to_variable text [list report_arrival {*}$scene_option -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_levels.tcl: no arrival of $clock_name at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

file mkdir $build_dir/reports
set report_file $build_dir/reports/${stage}.rpt
set channel [open $report_file w]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[get_property $clock sources] eq ""} {
    continue
  }

  # Sinks: register clock pins that the clock reaches past any case
  # analysis, clock gates left out since they pass the clock on
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {$clock_name ni [pin_clocks $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      if {$clock_name in [pin_clocks $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  if {![llength $sinks]} {
    error "clock_levels.tcl: $clock_name reaches no register"
  }

  # Levels per sink, cells per level
  array unset depth_count
  array unset level_cells
  array unset seen
  set tree_cells 0
  foreach pin $sinks {
    set path [clock_path $pin $clock_name]
    set depth [llength $path]
    incr depth_count($depth)
    set level 0
    foreach cell $path {
      incr level
      set name [get_full_name $cell]
      if {[info exists seen($name)]} {
        continue
      }
      set seen($name) 1
      set lib_cell [get_lib_cells -of_objects $cell]
      lappend level_cells($level) [get_property $lib_cell name]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr tree_cells
      }
    }
  }
  if {!$tree_cells} {
    error "clock_levels.tcl: $clock_name has no clock tree, no buffer or inverter drives its sinks"
  }

  set lines [list [format "%-9s sinks %5d  tree cells %4d" $clock_name [llength $sinks] $tree_cells]]
  set histogram {}
  foreach depth [lsort -integer [array names depth_count]] {
    lappend histogram "$depth:$depth_count($depth)"
  }
  lappend lines [format "%-9s levels %s" $clock_name [join $histogram {  }]]
  foreach level [lsort -integer [array names level_cells]] {
    set tally {}
    foreach master [lsort $level_cells($level)] {
      dict incr tally [regsub {_ASAP7_75t_} $master {_}]
    }
    set cells {}
    dict for {master count} $tally {
      lappend cells "$count $master"
    }
    lappend lines [format "%-9s level %2d  %4d cells  %s" $clock_name $level \
      [llength $level_cells($level)] [join $cells {, }]]
  }

  # Insertion at each corner loaded
  foreach scene $corners {
    set scene_option {}
    if {[llength $corners] > 1} {
      set scene_option [list -scene $scene]
    }
    set latencies {}
    foreach pin $sinks {
      lappend latencies [pin_latency $pin $clock_name $scene_option]
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-9s %-3s insertion %6.1f to %6.1f mean %6.1f  skew %5.1f" \
      $clock_name $scene $low $high $mean [expr {$high - $low}]]
  }

  foreach line $lines {
    puts $channel $line
    puts "levels: $line"
  }
}

close $channel
