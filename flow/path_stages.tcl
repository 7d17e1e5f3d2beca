# ==========================================================================
# path_stages.tcl: worst path of each class, delay by stage
# ==========================================================================

source flow/open.tcl

# Extracted wires where a routed level gives them
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Categories
# --------------------------------------------------------------------------

# Launch side, summed against the path's arrival less its start time
set arrival_categories {
  clock crossbar lut f7f8 carry wire
  input clock-to-q switch-box hold-gate hold-fix flop-input port-buffer
  tile configuration iob register-port clock-root other
}
# Capture side, shown beside the sum and not in it
set capture_categories {setup output-delay}
set sum_tolerance 0.5

# Names of instances and nets, first match wins. lut_term and lut_enable
# are the F7 and F8 muxes folded into the AND-OR in front of the flop, so
# they count as F7/F8, not as LUT.
set name_rules {
  {u_hold_gate|u_east_gate|u_west_gate}                                 hold-gate
  {^hold[0-9]+$}                                                        hold-fix
  {u_sbox}                                                              switch-box
  {u_xbar}                                                              crossbar
  {u_carry_select|carry|sum_|low_generate|high_generate|high_transmit}  carry
  {\.f7_ab|\.f7_cd|\.f8$|\.wide|lut_term|lut_enable}                    f7f8
  {\.lut\[|gen_read\[|gen_memory\.|table_stored}                        lut
  {rest_term|u_slice\.registered}                                       flop-input
  {u_cfg_ctrl|_stored|cfg_frame|config}                                 configuration
  {u_iob}                                                               iob
  {u_regport}                                                           register-port
  {u_clk_root}                                                          clock-root
}

proc name_category {name} {
  foreach {pattern category} $::name_rules {
    if {[regexp -- $pattern $name]} {
      return $category
    }
  }
  return {}
}

proc port_net {net} {
  return [expr {$net ne "" && [get_ports -quiet -of_objects $net] ne ""}]
}

# --------------------------------------------------------------------------
# Text report
# --------------------------------------------------------------------------

# Paths of a report_checks text, each as its launch lines, capture lines
# and slack; a line is {delay time kind description}, kind pin or step
proc report_blocks {text} {
  set blocks {}
  set section none
  foreach line [split $text \n] {
    if {[string match Startpoint:* $line]} {
      set launch  {}
      set capture {}
      set section launch
      continue
    }
    if {$section eq "none"} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line]} {
      set section slack
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      lappend blocks [list $launch $capture $slack]
      set section none
      continue
    }
    if {$section ni {launch capture}} {
      continue
    }
    if {[regexp {^\s*$|^\s*-+$|^\s*Delay\s+Time|^Endpoint:|^Path |^\s+\(} $line]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*\S)\s*$} $line -> delay time description]} {
      error "path_stages.tcl: cannot read report line '$line'"
    }
    set kind step
    if {[regexp {^(\S+) \([^)]*\)$} $description -> pin_name]} {
      set kind pin
      set description $pin_name
    }
    lappend $section [list $delay $time $kind $description]
  }
  return $blocks
}

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

proc query {words} {
  if {[llength $words] == 0} {
    return {}
  }
  return [eval $words]
}

file mkdir $build_dir/reports
set report_file $build_dir/reports/${stage}.rpt
set table  {}
set detail {}

foreach {name from through to} $timing_classes {
  set options {}
  foreach {option objects} [list -from [query $from] -through [query $through] -to [query $to]] {
    if {[llength $objects] > 0} {
      lappend options $option $objects
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    set line [format "%-16s | no path" $name]
    lappend table $line
    puts "stages: $line"
    continue
  }
  set path    [lindex $paths 0]
  set slack   [get_property $path slack]
  set arrival [get_property $path arrival]
  set start   [get_full_name [get_property $path startpoint]]
  set end     [get_full_name [get_property $path endpoint]]
  set pins    {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }

  # The points leave out the launch clock and the capture side, so the
  # text report supplies them. It gives one path a group: take the one
  # that ends at this endpoint with this slack.
  with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 4 {*}$options}
  set block {}
  foreach candidate [report_blocks $text] {
    lassign $candidate launch capture text_slack
    set last [lindex [lsearch -all -inline -index 2 $launch pin] end]
    if {[lindex $last 3] eq $end && abs($text_slack - $slack) < 0.01} {
      set block $candidate
      break
    }
  }
  if {$block eq ""} {
    error "path_stages.tcl: $name: no reported path ends at $end with slack $slack"
  }
  lassign $block launch capture

  # Launch clock up to the first point
  set first_name [get_full_name [lindex $pins 0]]
  set first [lsearch -exact -index 3 $launch $first_name]
  if {$first < 0} {
    error "path_stages.tcl: $name: start point $first_name is not in the report"
  }
  set start_time [expr {[lindex $launch 0 1] - [lindex $launch 0 0]}]
  foreach category [concat $arrival_categories $capture_categories] {
    set total($category) 0.0
  }
  set rows {}
  foreach item [lrange $launch 0 [expr {$first - 1}]] {
    lassign $item delay time kind description
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set start_time $time
      continue
    }
    if {$kind eq "pin" || [regexp {^clock (source latency|network delay)} $description]} {
      set category clock
    } elseif {$description eq "input external delay"} {
      set category input
    } else {
      error "path_stages.tcl: $name: cannot read launch step '$description'"
    }
    set total($category) [expr {$total($category) + $delay}]
    lappend rows [list $delay $time $category $description {} {}]
  }

  # Points, each a wire arc into an input pin or a cell arc out of an
  # output pin
  set data [lrange $launch $first end]
  if {[llength $data] != [llength $pins]} {
    error "path_stages.tcl: $name: report has [llength $data] points, the path [llength $pins]"
  }
  set categories {}
  set owners     {}
  set nets       {}
  set cells      {}
  set previous_net {}
  set index -1
  foreach item $data pin $pins {
    incr index
    lassign $item delay time kind description
    set pin_name [get_full_name $pin]
    if {$kind ne "pin" || $description ne $pin_name} {
      error "path_stages.tcl: $name: cannot read point $index, report '$description' against path '$pin_name'"
    }
    set instance  {}
    if {![get_property $pin is_port]} {
      set instance [get_cells -of_objects $pin]
    }
    set net       [get_nets -quiet -of_objects $pin]
    set net_name  [expr {$net eq "" ? "" : [get_full_name $net]}]
    set direction [get_property $pin direction]
    set cell_name {}
    set owner     {}
    if {$instance ne ""} {
      set cell_name [get_name [get_lib_cells -of_objects $instance]]
      set owner     [name_category [get_full_name $instance]]
    }
    if {$index == 0 && $instance eq ""} {
      set category input
    } elseif {$index == 0 && $direction eq "input"} {
      set category clock
    } elseif {$instance eq "" || $direction eq "input"} {
      set category wire
    } elseif {[get_property $instance is_macro]} {
      set category tile
    } elseif {$index == 0 || ($index == 1 && [lindex $cells 0] eq [get_full_name $instance])} {
      set category clock-to-q
    } elseif {[string match BUF* $cell_name] && ([port_net $net] || [port_net $previous_net])} {
      set category port-buffer
    } else {
      set category $owner
      if {$category eq ""} {
        set category [name_category $net_name]
      }
      set owner $category
    }
    lappend categories $category
    lappend owners     $owner
    lappend nets       $net_name
    lappend cells      [expr {$instance eq "" ? "" : [get_full_name $instance]}]
    lappend rows [list $delay $time $category $pin_name $cell_name $net_name]
    set previous_net $net
  }

  # A cell arc with no name takes the category of the next named point
  # downstream: the endpoint's instance, or a named cell or its net. Hold
  # buffers name no logic of their own, so they are passed over.
  set downstream other
  for {set index [expr {[llength $categories] - 1}]} {$index >= 0} {incr index -1} {
    set category [lindex $categories $index]
    set owner    [lindex $owners $index]
    if {$category eq ""} {
      lset categories $index $downstream
    } elseif {$owner ni {"" hold-fix}} {
      set downstream $owner
    }
  }
  set launch_rows [expr {[llength $rows] - [llength $categories]}]
  for {set index 0} {$index < [llength $categories]} {incr index} {
    set category [lindex $categories $index]
    set row      [expr {$launch_rows + $index}]
    lset rows $row 2 $category
    set total($category) [expr {$total($category) + [lindex $rows $row 0]}]
  }

  # Capture side
  foreach item $capture {
    lassign $item delay time kind description
    if {$description eq "library setup time"} {
      set total(setup) [expr {$total(setup) - $delay}]
    } elseif {$description eq "output external delay"} {
      set total(output-delay) [expr {$total(output-delay) - $delay}]
    }
  }

  # Self-check
  set sum 0.0
  foreach category $arrival_categories {
    set sum [expr {$sum + $total($category)}]
  }
  set expected [expr {$arrival - $start_time}]
  if {abs($sum - $expected) > $sum_tolerance} {
    error [format "path_stages.tcl: %s: stages sum to %.2f ps, the arrival less the start is %.2f ps" $name $sum $expected]
  }

  set line [format "%-16s | %s | %s | slack %.1f" $name $start $end $slack]
  foreach category [concat $arrival_categories $capture_categories] {
    append line [format " | %s %.1f" $category $total($category)]
  }
  lappend table $line
  puts "stages: $line"

  lappend detail "" "==== $name" [format "start %s  end %s  slack %.1f  start time %.1f  arrival %.1f" \
    $start $end $slack $start_time $arrival]
  lappend detail [format "%9s %9s  %-13s %s" delay time category point]
  foreach row $rows {
    lassign $row delay time category point cell_name net_name
    set text [format "%9.1f %9.1f  %-13s %s" $delay $time $category $point]
    if {$cell_name ne ""} {
      append text " ($cell_name)"
    }
    if {$net_name ne "" && $category ne "wire"} {
      append text "  net $net_name"
    }
    lappend detail $text
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set channel [open $report_file w]
puts $channel "Worst max path of each timing class at corner $corner, delay in ps by stage."
puts $channel "Each point's delay is either the wire into an input pin (wire) or the"
puts $channel "cell arc out of an output pin, named by its instance, then by the net it"
puts $channel "drives. A cell arc whose names give no category takes the category of"
puts $channel "the next named point downstream, since the logic that feeds a named wire"
puts $channel "belongs to it; with none downstream it is other. clock is the launch"
puts $channel "clock network, input the external input delay with the port's drive."
puts $channel "lut_term and lut_enable, the F7 and F8 muxes folded in front of the flop,"
puts $channel "count as f7f8. setup and output-delay are on the capture side and are"
puts $channel "left out of the sum, which is checked against the arrival less the"
puts $channel "start time to within $sum_tolerance ps."
puts $channel ""
foreach line $table {
  puts $channel $line
}
foreach line $detail {
  puts $channel $line
}
close $channel
