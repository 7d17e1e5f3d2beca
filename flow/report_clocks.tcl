# ==========================================================================
# report_clocks.tcl: register clock arrival, skew and slew by corner
# ==========================================================================

set report_file $build_dir/reports/${stage}_clocks.rpt
set channel [open $report_file w]

# Latency of a register clock pin at one corner, midway between early
# and late, as the port budgets count it
proc register_latency {pin clock scene} {
  global corners
  set scene_option {}
  if {[llength $corners] > 1} {
    set scene_option [list -scene $scene]
  }
  with_output_to_variable text [list report_arrival {*}$scene_option -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers that a port reaches or is reached from, clock ports aside
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach scene $corners {
    set latencies {}
    set port_latencies {}
    set block_latencies {}
    set block_lines {}
    set slew_max 0.0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        set latency [register_latency $pin $clock $scene]
        if {$latency ne ""} {
          lappend block_latencies $latency
          lappend block_lines [format "  %-9s %-3s %-24s at %6.1f  slew %5.1f" \
            $clock_name $scene [get_full_name $pin] $latency [get_property $pin slew_max]]
        }
        continue
      }
      if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
      }
      set latency [register_latency $pin $clock $scene]
      if {$latency eq ""} {
        continue
      }
      lappend latencies $latency
      if {[get_full_name $cell] in $port_registers} {
        lappend port_latencies $latency
      }
      set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
    }
    if {![llength $latencies]} {
      continue
    }
    set low   [tcl::mathfunc::min {*}$latencies]
    set high  [tcl::mathfunc::max {*}$latencies]
    set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set port_spread 0.0
    foreach latency $port_latencies {
      set port_spread [expr {max($port_spread, abs($latency - $mean))}]
    }
    set line [format "%-9s %-3s registers %5d  latency %6.1f to %6.1f mean %6.1f  skew %5.1f  port registers %4d within %5.1f of the mean  slew %5.1f" \
      $clock_name $scene [llength $latencies] $low $high $mean [expr {$high - $low}] [llength $port_latencies] $port_spread $slew_max]
    if {$high - $low > $clock_max_skew || $port_spread > $port_skew_max || $slew_max > $clock_max_slew} {
      append line "  OVER ($clock_max_skew, $port_skew_max, $clock_max_slew)"
    }
    if {[llength $block_latencies]} {
      set block_low  [tcl::mathfunc::min {*}$block_latencies]
      set block_high [tcl::mathfunc::max {*}$block_latencies]
      append line [format "  block pins %d at %6.1f to %6.1f, apart %5.1f" \
        [llength $block_latencies] $block_low $block_high [expr {$block_high - $block_low}]]
      if {$block_high - $block_low > $clock_max_skew} {
        append line "  OVER ($clock_max_skew)"
      }
    }
    puts $channel $line
    puts "clocks: $line"
    foreach block_line $block_lines {
      puts $channel $block_line
    }
  }
}

close $channel
report_clock_skew -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
