# ==========================================================================
# delay_table.tcl: stage delays of the routed tile at one corner
# ==========================================================================

# A route stage runs from the output of one break point, or a tile input,
# to the output of the next break point, or a tile output. With the break
# points disabled as the constraints have them, every path from a stage's
# start ends at the next break point's input, so the path gives the first
# part of the stage and the break point's own arc the rest.
source flow/open.tcl

read_spef $::env(SPEF)
set table_file $::env(DELAY_TABLE)

# Nominal delays, since a timer that sums them per bitstream adds its own
# margin
unset_timing_derate

# --------------------------------------------------------------------------
# Break points and stage ends
# --------------------------------------------------------------------------

proc break_cells {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    error "delay table: no cell matches $pattern"
  }
  return $cells
}

set sbox_cells  [break_cells *.u_sbox_join.u_cell]
set lut_cells   [break_cells *.u_lut_join.u_cell]
set carry_cells [break_cells *.u_carry_select.u_cell]

proc cell_pins {cells pin} {
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

# Starts, each kind on a clock of its own so that the kinds stay apart.
# A switch box's output starts both a hop and a crossbar stage, while the
# carry chain starts only at a carry select or at carry_in.
set track_inputs  [get_ports {s_in* n_in* w_in* e_in*}]
set track_outputs [get_ports {s_out* n_out* w_out* e_out*}]
set starts {
  track_pins   track_inputs
  hop_inside   sbox_outputs
  carry_pin    carry_input
  carry_inside carry_outputs
}
set sbox_outputs  [cell_pins $sbox_cells Y]
set carry_outputs [cell_pins $carry_cells Y]
set carry_input   [get_ports carry_in]
foreach {clock pins} $starts {
  create_clock -name $clock -period 10000
  set_input_delay 0 -clock $clock -add_delay [set $pins]
}

# Ends at the break points' inputs and the tile outputs
set ends [concat [cell_pins $sbox_cells A] [cell_pins $lut_cells A] [cell_pins $carry_cells A1] \
            $track_outputs [get_ports carry_out]]
foreach {clock pins} $starts {
  set_output_delay 0 -clock $clock -add_delay $ends
}

# --------------------------------------------------------------------------
# Paths to the break points
# --------------------------------------------------------------------------

# The latest and the earliest path into each end, as arrival by end pin
proc arrivals {from to delay} {
  set found [dict create]
  set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to $to \
               -group_path_count [expr {2 * [llength $to]}] -endpoint_path_count 1]
  foreach path $paths {
    dict set found [get_property $path endpoint] [list [get_property [lindex [get_property $path points] end] arrival] \
                           [get_full_name [get_property $path startpoint]]]
  }
  return $found
}

# Stage kinds: name, start and end as the table names them, start clock,
# end pins, and the break point's arc. A route into a slice's carry-in
# through the crossbar continues along the chain from that slice's carry
# select.
set kinds [list \
  hop      pin       inside track_pins   [cell_pins $sbox_cells A]   A  \
  hop      inside    inside hop_inside   [cell_pins $sbox_cells A]   A  \
  hop      inside    pin    hop_inside   $track_outputs              {} \
  crossbar pin       inside track_pins   [cell_pins $lut_cells A]    A  \
  crossbar inside    inside hop_inside   [cell_pins $lut_cells A]    A  \
  carry    pin       inside carry_pin    [cell_pins $carry_cells A1] A1 \
  carry    inside    inside carry_inside [cell_pins $carry_cells A1] A1 \
  carry    inside    pin    carry_inside [get_ports carry_out]       {} \
  carry    sbox      inside hop_inside   [cell_pins $carry_cells A1] A1 \
  carry    track_pin inside track_pins   [cell_pins $carry_cells A1] A1 \
]
set rows {}
foreach {stage from to clock ends arc} $kinds {
  set late  [arrivals $clock $ends max]
  set early [arrivals $clock $ends min]
  if {![dict size $late]} {
    error "delay table: no $stage path from $clock"
  }
  dict for {end value} $late {
    if {![dict exists $early $end]} {
      error "delay table: no earliest path into $end"
    }
    lappend rows [list $stage $from $to $end $arc [lindex $value 0] [lindex [dict get $early $end] 0] [lindex $value 1]]
  }
}

# --------------------------------------------------------------------------
# Clock arrival at the slice flops
# --------------------------------------------------------------------------

# The clock counts from the tile's user_clk pin, driven as the constraints
# drive it, in every launch, capture and clock row
set slice_flops [break_cells *.u_slice.registered_inverted*]
set flop_inputs [cell_pins $slice_flops D]
set memory_bits [break_cells *.u_slice.table_stored*]
set user_inputs [concat $flop_inputs [cell_pins $memory_bits D]]

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(user_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "delay table: no user_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

foreach pin [cell_pins $slice_flops CLK] {
  if {![regexp {gen_cluster\[([0-9]+)\]} [get_full_name $pin] -> cluster]} {
    error "delay table: no cluster in [get_full_name $pin]"
  }
  lassign [clock_arrival $pin] early late
  lappend rows [list clock pin cluster$cluster $pin {} $late $early user_clk]
}

# --------------------------------------------------------------------------
# Launch stages
# --------------------------------------------------------------------------

# From the tile's user_clk pin through a slice flop and its cluster output
# to the first switch-box join, or through the crossbar's cluster half to
# a LUT input
set lut_outputs [cell_pins $lut_cells Y]
set_output_delay 0 -clock user_clk -add_delay [concat $sbox_outputs $lut_outputs]

proc path_arrivals {delay options} {
  set found [dict create]
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    dict set found [get_property $path endpoint] [list [get_property [lindex [get_property $path points] end] arrival] \
                                                    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  return $found
}

# One row an end, with the latest and the earliest value into it, each
# from the arrival or from the slack of its path
proc measure {stage from to options value {arc {}}} {
  global rows user_period
  set late  [path_arrivals max $options]
  set early [path_arrivals min $options]
  if {![dict size $late]} {
    error "delay table: no $stage path from $from to $to"
  }
  dict for {end found} $late {
    if {![dict exists $early $end]} {
      error "delay table: no earliest path into [get_full_name $end]"
    }
    lassign $found late_arrival start late_slack
    lassign [dict get $early $end] early_arrival - early_slack
    switch $value {
      arrival {
        set max $late_arrival
        set min $early_arrival
      }
      required {
        set max [expr {$user_period - $late_slack}]
        set min $early_slack
      }
    }
    lappend rows [list $stage $from $to $end $arc $max $min $start]
  }
}

measure launch clock sbox [list -from $slice_flops -to $sbox_outputs] arrival
measure launch clock lut  [list -from $slice_flops -to $lut_outputs] arrival

# --------------------------------------------------------------------------
# Capture stages
# --------------------------------------------------------------------------

# Each start is launched by a clock of its own at the user clock's period
# and captured by user_clk with no uncertainty. The setup check's slack
# leaves the data arrival plus the setup time less the flop's clock
# arrival, the hold check's the data arrival less the hold time and the
# clock arrival.
set user_period [get_property [get_clocks user_clk] period]
set_clock_uncertainty -setup 0 [get_clocks user_clk]
set_clock_uncertainty -hold  0 [get_clocks user_clk]
set capture_starts [list \
  lut_capture       $lut_outputs   \
  carry_capture     $carry_outputs \
  carry_pin_capture $carry_input   \
  sbox_capture      $sbox_outputs  \
  track_capture     $track_inputs  \
]
foreach {clock pins} $capture_starts {
  create_clock -name $clock -period $user_period
  set_input_delay 0 -clock $clock -add_delay $pins
}

# LUT input through the LUT read and the F7, F8 and data-select enables
set lut_terms [get_nets -hierarchical *.lut_term]
measure capture lut flop [list -from [get_clocks lut_capture] -through $lut_terms -to $flop_inputs] required

proc owned_by {owner objects} {
  set prefix $owner.
  set found {}
  foreach object $objects {
    if {[string first $prefix [get_full_name $object]] == 0} {
      lappend found $object
    }
  }
  if {![llength $found]} {
    error "delay table: nothing of $owner found"
  }
  return $found
}

# LUT inputs 1 and 2 as carry operands into the sums of their own slice,
# and into that slice's carry select output
foreach slice [lsort -unique [lmap cell $slice_flops {regsub {\.registered_inverted.*$} [get_full_name $cell] {}}]] {
  if {![regexp {^(gen_cluster\[[0-9]+\])\.u_cluster\.gen_slice\[([01])\]} $slice -> cluster index]} {
    error "delay table: slice name $slice not understood"
  }
  set operands {}
  foreach pin $lut_outputs {
    regexp {^(gen_cluster\[[0-9]+\])\.u_cluster\.u_xbar\.gen_output\[([0-9]+)\]} [get_full_name $pin] -> pin_cluster output
    if {$pin_cluster eq $cluster && $output / 35 == $index && ($output % 35) < 24 && ($output % 35) % 6 < 2} {
      lappend operands $pin
    }
  }
  if {[llength $operands] != 8} {
    error "delay table: [llength $operands] carry operands in $slice, not 8"
  }
  set sums   [owned_by $slice [get_nets -hierarchical *.sum_term]]
  set flops  [owned_by $slice $flop_inputs]
  set select [owned_by $slice $carry_outputs]
  measure capture operand flop [list -from $operands -through $sums -to $flops] required
  set_output_delay 0 -clock lut_capture -add_delay $select
  measure carry operand inside [list -from $operands -to $select] arrival
}

# Carry-in through the sums of the next slice, and the route inputs
# through the crossbar's bypass, CE, SR, carry-in and WE outputs
measure capture carry     flop [list -from [get_clocks carry_capture]     -to $flop_inputs] required
measure capture carry_pin flop [list -from [get_clocks carry_pin_capture] -to $flop_inputs] required
measure capture sbox      flop [list -from [get_clocks sbox_capture]      -to $user_inputs] required
measure capture track_pin flop [list -from [get_clocks track_capture]     -to $user_inputs] required

# LUT D inputs as the RAM64 write address of the memory slice
measure capture lut memory [list -from [get_clocks lut_capture] -to [cell_pins $memory_bits D]] required

# --------------------------------------------------------------------------
# Logic stages
# --------------------------------------------------------------------------

# A chain through the logic of several slices is cut at each hold gate.
# Its stage runs from a LUT input, a carry select or a route input through
# the slice to the gate's output, and on through a join's cluster half to
# a switch-box output or a LUT input. The timer gives a disabled arc no
# delay and its output no slew, so the gate's own delay and output slew
# come from the delay calculation with the gate's real input slew and
# load, and the slew is set on the output as the next stage's start.
set hold_cells   [break_cells *.u_slice.gen_output*.u_hold_gate.u_cell]
set hold_inputs  [cell_pins $hold_cells A]
set hold_outputs [cell_pins $hold_cells Y]
set hold_names   [dict create]
foreach cell $hold_cells {
  dict set hold_names [get_full_name $cell] 1
}
foreach clock {lut_capture carry_capture carry_pin_capture sbox_capture track_capture} {
  set_output_delay 0 -clock $clock -add_delay $hold_inputs
}
foreach {from clock} {lut lut_capture carry carry_capture carry_pin carry_pin_capture sbox sbox_capture track_pin track_capture} {
  measure logic $from comb [list -from [get_clocks $clock] -to $hold_inputs] arrival A
}

proc calculated_arc {cell from} {
  set from_pin [cell_pins $cell $from]
  set to_pin   [cell_pins $cell Y]
  set found {}
  foreach side {max min} {
    with_output_to_variable text {report_dcalc -$side -from $from_pin -to $to_pin}
    set delays [regexp -all -line -inline {^Delay = (-?[0-9.]+)$} $text]
    set slews  [regexp -all -line -inline {^Slew = (-?[0-9.]+)$} $text]
    if {[llength $delays] != 4 || [llength $slews] != 4} {
      error "delay table: no rise and fall delay and slew of [get_full_name $cell] from $from"
    }
    set delays [list [lindex $delays 1] [lindex $delays 3]]
    set slews  [list [lindex $slews 1] [lindex $slews 3]]
    set pick [expr {$side eq "max" ? "max" : "min"}]
    lappend found [tcl::mathfunc::$pick {*}$delays] [tcl::mathfunc::$pick {*}$slews]
  }
  return $found
}

foreach cell $hold_cells {
  lassign [calculated_arc $cell A] late_delay late_slew early_delay early_slew
  set_assigned_transition -max $late_slew  [cell_pins $cell Y]
  set_assigned_transition -min $early_slew [cell_pins $cell Y]
}
create_clock -name comb_capture -period $user_period
set_input_delay  0 -clock comb_capture -add_delay $hold_outputs
set_output_delay 0 -clock comb_capture -add_delay [concat $sbox_outputs $lut_outputs]
measure logic comb sbox [list -from [get_clocks comb_capture] -to $sbox_outputs] arrival
measure logic comb lut  [list -from [get_clocks comb_capture] -to $lut_outputs] arrival

# A combinational output or a slice flop read by the crossbar's bypass,
# CE, SR, carry-in or WE outputs of its own cluster, into a register or
# along the chain, and a memory bit through the LUT read to a
# combinational output. A path from a cluster output may also pass a
# switch box into the next cluster's crossbar, which the one-hop rows
# cover, so each cluster's rows end in that cluster. They pass the
# crossbar's control outputs themselves, since a path from a cluster output
# may also pass a LUT input.
set carry_inputs [cell_pins $carry_cells A1]
set routed_carry [get_nets -hierarchical {*.u_xbar.gen_output?34?.gen_control.half* *.u_xbar.gen_output?69?.gen_control.half*}]
if {[llength $routed_carry] != 16} {
  error "delay table: [llength $routed_carry] halves of the crossbar's carry-in outputs, not 16"
}
set controls [get_nets -hierarchical *.u_xbar.gen_output*.gen_control.half*]
set_output_delay 0 -clock comb_capture -add_delay $carry_inputs
set_output_delay 0 -clock user_clk -add_delay [concat $hold_inputs $carry_inputs]
foreach cluster [lsort -unique [lmap cell $slice_flops {regsub {\.gen_slice.*$} [get_full_name $cell] {}}]] {
  set outputs [owned_by $cluster $hold_outputs]
  set carry   [owned_by $cluster $routed_carry]
  set selects [owned_by $cluster $carry_inputs]
  measure capture comb   flop   [list -from $outputs -through [owned_by $cluster $controls] -to [owned_by $cluster $user_inputs]] required
  measure carry   comb   inside [list -from $outputs -through $carry -to $selects] arrival A1
  measure launch  clock  inside [list -from [owned_by $cluster $slice_flops] -through $carry -to $selects] arrival A1
  measure launch  memory comb   [list -from [owned_by $cluster $memory_bits] -to [owned_by $cluster $hold_inputs]] arrival A
}

# --------------------------------------------------------------------------
# Break point arcs
# --------------------------------------------------------------------------

# The arcs are timed once the route arcs are enabled. Only the hold gates
# stay disabled, and they alone cut every loop in a tile, which the timer's
# list of disabled edges must confirm.
foreach {cells pin} [list $sbox_cells A $lut_cells A $carry_cells A1] {
  unset_disable_timing -from $pin -to Y $cells
}
with_output_to_variable disabled {report_disabled_edges}
set own_cuts [lsearch -all -inline -not [regexp -all -line -inline {^.*loop$} $disabled] {*constraint*}]
if {[llength $own_cuts]} {
  error "delay table: the timer cuts [llength $own_cuts] loops of its own, such as [lindex $own_cuts 0]"
}

set channel [open $table_file w]
puts $channel [join {stage from to max_ps min_ps latest_start end} \t]
foreach row $rows {
  lassign $row stage from to end arc late early start
  if {$arc ne ""} {
    set cell [get_cells -of_objects $end]
    set end  [cell_pins $cell Y]
    if {[dict exists $hold_names [get_full_name $cell]]} {
      lassign [calculated_arc $cell $arc] late_delay - early_delay
      set late  [expr {$late  + $late_delay}]
      set early [expr {$early + $early_delay}]
    } else {
      set edge [get_timing_edges -from [cell_pins $cell $arc] -to $end]
      set late  [expr {$late  + max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      set early [expr {$early + min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
  }
  puts $channel [join [list $stage $from $to [format %.2f $late] [format %.2f $early] $start [get_full_name $end]] \t]
}
close $channel
