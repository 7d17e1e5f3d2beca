# ==========================================================================
# delay_table_top.tcl: tile clock arrival and channel wires of the top
# ==========================================================================

source flow/open.tcl

read_spef $::env(SPEF)
set table_file $::env(DELAY_TABLE)

# Nominal delays, as in the tile's rows
unset_timing_derate

set tiles [get_cells -filter "ref_name == efpga_tile" *]
if {[llength $tiles] != 8} {
  error "delay table: [llength $tiles] instances of efpga_tile, not 8"
}

set rows {}

# --------------------------------------------------------------------------
# Clock arrival at the tile pins
# --------------------------------------------------------------------------

foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/user_clk]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(user_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "delay table: no user_clk arrival at [get_full_name $pin]"
  }
  lappend rows [list clock top [get_full_name $tile] $late $early user_clk [get_full_name $pin]]
}

# --------------------------------------------------------------------------
# Wires between tiles
# --------------------------------------------------------------------------

# Each net from a tile's track or carry output to the neighbour's input,
# as the wire arc between the two tile pins
set wires 0
foreach tile $tiles {
  foreach {kind patterns} {track {s_out* n_out* e_out* w_out*} carry carry_out} {
    foreach driver [get_pins [lmap pattern $patterns {string cat [get_full_name $tile]/$pattern}]] {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ne "efpga_tile"} {
          continue
        }
        set edge [get_timing_edges -from $driver -to $load]
        if {$edge eq ""} {
          error "delay table: no wire arc from [get_full_name $driver] to [get_full_name $load]"
        }
        set late  [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
        set early [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        lappend rows [list wire $kind channel $late $early [get_full_name $driver] [get_full_name $load]]
        incr wires
      }
    }
  }
}
if {!$wires} {
  error "delay table: no wire between two tiles"
}

# --------------------------------------------------------------------------
# I/O registers
# --------------------------------------------------------------------------

# A route from an input register starts at the block's user_clk port and
# ends at the south input pin of a tile in row 0. A route to an output
# register starts at the south output pin of such a tile, launched by a
# clock of its own at the user clock's period, and its figures are taken
# from the checks with no uncertainty, as the tile's capture rows are.
set user_period [get_property [get_clocks user_clk] period]
set_clock_uncertainty -setup 0 [get_clocks user_clk]
set_clock_uncertainty -hold  0 [get_clocks user_clk]

# Tile pins whose net reaches no other tile, tied pins aside
proc io_pins {pattern} {
  global tiles
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins [get_full_name $tile]/$pattern] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set others [get_pins -of_objects $net]
      set strip 0
      set tied  0
      foreach other $others {
        if {$other eq $pin} {
          continue
        }
        set ref [get_property [get_cells -of_objects $other] ref_name]
        if {$ref eq "efpga_tile"} {
          set strip -1
          break
        }
        if {[string match TIE* $ref]} {
          set tied 1
        }
        incr strip
      }
      if {$strip > 0 && !$tied} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "delay table: no $pattern pin of a tile reaches the strip"
  }
  return $pins
}

proc io_registers {pattern} {
  set cells [get_cells $pattern]
  if {![llength $cells]} {
    error "delay table: no register matches $pattern"
  }
  return $cells
}

proc worst_paths {delay options} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $delay {*}$options -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] \
      [list [get_property $path arrival] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  if {![dict size $found]} {
    error "delay table: no $delay path by $options"
  }
  return $found
}

set south_inputs  [io_pins s_in*]
set south_outputs [io_pins s_out*]
set input_registers  [io_registers u_iob.input_inverted*]
set output_registers [io_registers u_iob.output_inverted*]

set_output_delay 0 -clock user_clk -add_delay $south_inputs
set late  [worst_paths max [list -from $input_registers -to $south_inputs]]
set early [worst_paths min [list -from $input_registers -to $south_inputs]]
dict for {end found} $late {
  lassign $found arrival - start
  lappend rows [list launch io pin $arrival [lindex [dict get $early $end] 0] $start $end]
}

create_clock -name io_capture -period $user_period
set_input_delay 0 -clock io_capture -add_delay $south_outputs
set data_pins [get_pins -of_objects $output_registers -filter "lib_pin_name == D"]
set late  [worst_paths max [list -from [get_clocks io_capture] -to $data_pins]]
set early [worst_paths min [list -from [get_clocks io_capture] -to $data_pins]]
dict for {end found} $late {
  lassign $found - slack start
  lappend rows [list capture io_pin register [expr {$user_period - $slack}] [lindex [dict get $early $end] 1] $start $end]
}

set channel [open $table_file w]
puts $channel [join {stage from to max_ps min_ps latest_start end} \t]
foreach row $rows {
  lassign $row stage from to late early start end
  puts $channel [join [list $stage $from $to [format %.2f $late] [format %.2f $early] $start $end] \t]
}
close $channel
