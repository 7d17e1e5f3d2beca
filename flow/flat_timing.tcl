# ==========================================================================
# flat_timing.tcl: array timing with the tiles' routed netlists
# ==========================================================================

source flow/common.tcl

set build_dir $::env(BUILD_DIR)
set tile_dir  $::env(TILE_DIR)
set top_dir   $::env(TOP_DIR)
set corner    $::env(CORNER)
file mkdir $build_dir

foreach lib [kit_libs $corner $vt_all] {
  read_liberty $lib
}

# --------------------------------------------------------------------------
# Top parasitics
# --------------------------------------------------------------------------

# The extractor refuses the top while its routing has shorts. Its nets are
# then estimated in a session of their own on its placed layout, where
# each tile is a block. The wire values have no corner, so one file
# serves every session.
set estimated_spef $build_dir/top_estimated.spef
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  file delete -force $estimated_spef
  read_db $top_dir/final.odb
  source $rc_script
  estimate_parasitics -placement -spef_file $estimated_spef
  exit
}

# FLAT_ESTIMATE_TOP=1 takes the estimate even beside an extracted SPEF,
# to compare the two
set top_spef $top_dir/final.spef
set top_parasitics extracted
set estimate_top [expr {[info exists ::env(FLAT_ESTIMATE_TOP)] && $::env(FLAT_ESTIMATE_TOP) eq "1"}]
if {$estimate_top || ![file exists $top_spef]} {
  set top_spef $estimated_spef
  set top_parasitics estimated
  if {![file exists $top_spef] || [file mtime $top_spef] < [file mtime $top_dir/final.odb]} {
    error "flat timing: no current $top_spef"
  }
  puts "flat timing: the top's nets are estimated from its placement, not extracted"
}

set mode  $::env(SIGNOFF_MODE)
set stage flat_${mode}_$corner

# The report is written whole at the end, so a session that stops early
# leaves none behind
set report_file $build_dir/$stage.rpt
file delete -force $report_file

# --------------------------------------------------------------------------
# Flat design
# --------------------------------------------------------------------------

# The hierarchy is kept, so that each tile's parasitics load under its
# instance and the tile ports stay as pins
set tile_netlist $tile_dir/final.v
set top_netlist  $top_dir/final.v
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier efpga_top

set tile_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == efpga_tile" *] {get_full_name $cell}]]
if {[llength $tile_names] != 8} {
  error "flat timing: [llength $tile_names] instances of efpga_tile, not 8"
}

# --------------------------------------------------------------------------
# Break points
# --------------------------------------------------------------------------

# Each set_disable_timing of the tile's constraints is applied to all
# eight tiles. It must come before the timing graph is built: once built,
# the graph keeps loop cuts of its own, and paths through them go untimed.
proc kit_cells {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    error "flat timing: no cell matches $pattern"
  }
  return $cells
}

set channel [open constraints/efpga_tile.sdc]
set break_points [regexp -all -line -inline {^set_disable_timing .*$} [read $channel]]
close $channel
if {[llength $break_points] < 4} {
  error "flat timing: [llength $break_points] set_disable_timing lines in constraints/efpga_tile.sdc"
}
foreach command $break_points {
  eval $command
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# One extraction rule set serves every corner, so the fill stage's SPEF
# is the tile's routed extraction at SS and FF alike
set tile_spef $tile_dir/final.spef
foreach name $tile_names {
  read_spef -path $name $tile_spef
}
read_spef $top_spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1

# The top's port budgets are set against the mean clock arrival of its
# registers. The tiles' clock pins are held while its constraints are
# read, so that the mean and its reference register stay those of the
# strip, as at the top's own sign-off.
proc tile_pins {port} {
  global tile_names
  return [get_pins [lmap name $tile_names {string cat $name/$port}]]
}
set tile_clock_pins [concat [tile_pins user_clk] [tile_pins cfg_clk]]
set_case_analysis 0 $tile_clock_pins
read_sdc constraints/efpga_top.sdc
unset_case_analysis $tile_clock_pins

# Tile modes at the tile pins
switch $mode {
  user {
    set_case_analysis 0 [tile_pins scan_en]
    set_case_analysis 0 [tile_pins test_mode]
  }
  config {
    set_case_analysis 0 [tile_pins scan_en]
    set_case_analysis 0 [tile_pins test_mode]
    set_case_analysis 0 [tile_pins user_clk]
    set_case_analysis 0 [tile_pins fabric_live]
  }
  shift {
    set_case_analysis 1 [tile_pins scan_en]
    set_case_analysis 1 [tile_pins test_mode]
    set_case_analysis 0 [tile_pins fabric_live]
  }
}

# The top's crossing bounds stand for the whole array. The tile's bounds
# allow a configuration cycle between its configuration bits (the
# registers that only cfg_clk reaches) and its user-clock logic, and
# replace the top's on those paths. Both clocks run inside a tile only in
# shift mode.
set tile_cfg_period 4000.0
if {$mode eq "shift"} {
  set tile_cfg_period 10000.0
}
set user_registers {}
foreach cell [all_registers -clock user_clk] {
  dict set user_registers [get_full_name $cell] 1
}
set config_bits {}
foreach cell [all_registers -clock cfg_clk] {
  set name [get_full_name $cell]
  if {[string match u_tile_* $name] && ![dict exists $user_registers $name]} {
    lappend config_bits $cell
  }
}
if {![llength $config_bits]} {
  error "flat timing: no configuration bits found in the tiles"
}
set_max_delay -ignore_clock_latency -from $config_bits -to [get_clocks user_clk] $tile_cfg_period
set_max_delay -ignore_clock_latency -from [get_clocks user_clk] -to $config_bits $tile_cfg_period

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set figures      {}
set path_reports {}
proc figure {name value {detail ""}} {
  global figures
  lappend figures [string trimright [format "%-22s %10s  %s" $name $value $detail]]
}
proc ps {value} {
  return [format %.1f $value]
}

# Owner of a pin, a tile or the strip
proc owner {pin} {
  if {[regexp {^(u_tile_[0-9]+)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return strip
}

# Early and late user_clk arrival at a pin
proc user_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(user_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Reference registers of the port budgets
set references {}
foreach {clock words} [list user_clk $user_reference cfg_clk $cfg_reference] {
  set at [lsearch $words -reference_pin]
  lappend references $clock [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
}

# Nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat timing: no count in report_parasitic_annotation"
}
if {$unannotated} {
  lappend path_reports "Nets without parasitics" $annotation
}

# Loop cuts of the timer's own, on arcs that neither the constraints nor
# a constant disable
with_output_to_variable disabled {report_disabled_edges}
set loop_cuts 0
set own_cuts  0
foreach line [regexp -all -line -inline {^.*, loop$} $disabled] {
  incr loop_cuts
  if {![regexp {constraint|constant} $line]} {
    incr own_cuts
  }
}

# --------------------------------------------------------------------------
# Worst setup and hold
# --------------------------------------------------------------------------

foreach {name side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    figure ${name}_slack_ps none
    continue
  }
  set path [lindex $paths 0]
  figure ${name}_slack_ps [ps [get_property $path slack]] \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  with_output_to_variable text {report_checks -path_delay $side -group_path_count 1 -sort_by_slack -digits 1}
  lappend path_reports "Worst $name" $text
}

# Hold uncertainty of user_clk
with_output_to_variable text {report_checks -path_delay min -from [get_clocks user_clk] -to [get_clocks user_clk] -digits 1}
if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty} $text -> hold_uncertainty]} {
  error "flat timing: no clock uncertainty in a user_clk hold path"
}
figure hold_uncertainty_ps [ps $hold_uncertainty]

# --------------------------------------------------------------------------
# Skew over every user_clk register
# --------------------------------------------------------------------------

# Latest and earliest register
set registers   0
set latest      {}
set earliest    {}
set middle_low  {}
set middle_high {}
foreach pin [all_registers -clock user_clk -rise_clock user_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set arrival [user_clock_arrival $pin]
  if {![llength $arrival]} {
    continue
  }
  lassign $arrival early late
  incr registers
  set middle [expr {($early + $late) / 2.0}]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $early $pin]
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $late $pin]
  }
  if {$middle_low eq "" || $middle < $middle_low} {
    set middle_low $middle
  }
  if {$middle_high eq "" || $middle > $middle_high} {
    set middle_high $middle
  }
}
if {!$registers} {
  error "flat timing: user_clk reaches no register"
}

# The latest and the earliest register share the clock's path up to a
# branch, where early and late arrival differ by the derates alone. That
# difference is no skew between them, so it is taken off. The shared path
# is read from the capture clock of a path into each register.
proc clock_path {clock_pin} {
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend data_pins $pin
    }
  }
  with_output_to_variable text {report_checks -path_delay min -to $data_pins -format full_clock_expanded -digits 1}
  set capture [lindex [regexp -inline {data arrival time.*} $text] 0]
  set pins [lmap {line pin} [regexp -all -line -inline {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)} $capture] {set pin}]
  return [list $pins $text]
}

lassign $latest   latest_late   latest_early   latest_pin
lassign $earliest earliest_early earliest_late earliest_pin
lassign [clock_path $latest_pin]   latest_path   latest_text
lassign [clock_path $earliest_pin] earliest_path earliest_text
set shared user_clk
foreach one $latest_path other $earliest_path {
  if {$one ne $other} {
    break
  }
  set shared $one
}
set shared_object [get_pins -quiet $shared]
if {![llength $shared_object]} {
  set shared_object [get_ports $shared]
}
set shared_credit 0.0
set shared_arrival [user_clock_arrival $shared_object]
if {[llength $shared_arrival]} {
  set shared_credit [expr {[lindex $shared_arrival 1] - [lindex $shared_arrival 0]}]
}

figure user_clk_registers $registers
figure skew_ps [ps [expr {$latest_late - $earliest_early - $shared_credit}]] \
  "latest [ps $latest_late] ([ps $latest_early] early) at [get_full_name $latest_pin],\
 earliest [ps $earliest_early] ([ps $earliest_late] late) at [get_full_name $earliest_pin],\
 less [ps $shared_credit] on the path shared up to $shared"
figure nominal_skew_ps [ps [expr {$middle_high - $middle_low}]] "spread of the arrivals midway between early and late"
lappend path_reports "Into the latest register" $latest_text "Into the earliest register" $earliest_text

# --------------------------------------------------------------------------
# Shortest hop
# --------------------------------------------------------------------------

# The hop of a path is its data arrival less the early arrival of the
# launching edge at the register's clock pin. Scan inputs are left out:
# their hold is timed and their paths pass no break point.
set launch_pins  [all_registers -clock user_clk -edge_triggered -clock_pins]
set capture_pins {}
foreach pin [all_registers -clock user_clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend capture_pins $pin
  }
}
# Tile pins, clocks aside
set edge_pins {}
foreach name $tile_names {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] ni {user_clk cfg_clk}} {
      lappend edge_pins $pin
    }
  }
}

# The user_clk paths of least hold slack into each register, as their
# ends and data arrival. A register's path back to its own input sees no
# skew and is left out. The path objects go stale once another report
# runs, so they are read first. For some paths between memory bits the
# timer gives points without values, and these are timed again one by
# one from the report.
proc hop_paths {args} {
  global launch_pins capture_pins
  set found    {}
  set reported {}
  set paths [find_timing_paths -path_delay min -from $launch_pins -to $capture_pins {*}$args \
    -group_path_count [expr {2 * [llength $capture_pins]}] -endpoint_path_count 2 -sort_by_slack]
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint_clock]] ne "user_clk" ||
        [get_full_name [get_property $path endpoint_clock]] ne "user_clk"} {
      continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    if {[get_cells -of_objects $start] eq [get_cells -of_objects $end]} {
      continue
    }
    if {[catch {get_property [lindex [get_property $path points] end] arrival} arrival]} {
      lappend reported [list $start $end]
      continue
    }
    lappend found [list $start $end $arrival]
  }
  foreach pair $reported {
    lassign $pair start end
    with_output_to_variable text {report_checks -path_delay min -from [get_cells -of_objects $start] -to $end -digits 3}
    if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "flat timing: no data arrival from [get_full_name $start] to [get_full_name $end]"
    }
    lappend found [list $start $end $arrival]
  }
  return $found
}

# Early launch arrival at the clock pin of a path's register
proc launch_arrival {start} {
  global launch
  set key [get_full_name $start]
  if {![info exists launch($key)]} {
    set launch($key) {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_clock]} {
        set launch($key) [lindex [user_clock_arrival $pin] 0]
      }
    }
    if {$launch($key) eq ""} {
      error "flat timing: no user_clk arrival at the clock pin of $key"
    }
  }
  return $launch($key)
}

# Switch-box joins at their timed arc from the cluster outputs. A route
# whose hold check the break points remove starts with such a hop.
set sbox_pins [get_pins -of_objects [get_cells -hierarchical *.u_sbox_join.u_cell] -filter "lib_pin_name == B"]
if {![llength $sbox_pins]} {
  error "flat timing: no switch-box join found"
}

# Shortest hop within the strip, within a tile, across a tile edge and
# through a switch box. The paths of least slack into a register seldom
# cross an edge or a switch box, so those are listed again on their own.
set shortest [dict create strip_hop_ps {} hop_ps {} edge_hop_ps {} fabric_hop_ps {}]
set counted  [dict create strip_hop_ps 0 hop_ps 0 edge_hop_ps 0 fabric_hop_ps 0]
foreach {through fabric} [list {} 0 [list -through $edge_pins] 0 [list -through $sbox_pins] 1] {
  foreach entry [hop_paths {*}$through] {
    lassign $entry start end arrival
    set length [expr {$arrival - [launch_arrival $start]}]
    if {$fabric} {
      set kind fabric_hop_ps
    } elseif {[owner $start] ne [owner $end]} {
      set kind edge_hop_ps
    } elseif {[owner $start] eq "strip"} {
      set kind strip_hop_ps
    } else {
      set kind hop_ps
    }
    dict incr counted $kind
    if {[dict get $shortest $kind] eq "" || $length < [lindex [dict get $shortest $kind] 0]} {
      dict set shortest $kind [list $length $start $end]
    }
  }
}

# Hop figures
set hop_titles {
  strip_hop_ps  "Shortest hop in the strip"
  hop_ps        "Shortest hop in a tile"
  edge_hop_ps   "Shortest hop across a tile edge"
  fabric_hop_ps "Shortest hop through a switch box"
}
foreach {name title} $hop_titles {
  set entry [dict get $shortest $name]
  if {$entry eq ""} {
    figure $name none
    continue
  }
  lassign $entry length start end
  figure $name [ps $length] "[get_full_name $start] -> [get_full_name $end], of [dict get $counted $name] paths"
  with_output_to_variable text {report_checks -path_delay min -from [get_cells -of_objects $start] -to $end -digits 1}
  lappend path_reports $title $text
}

# --------------------------------------------------------------------------
# Design-review paths
# --------------------------------------------------------------------------

# One hop from u_tile_0 east into a slice flop of u_tile_1, which the
# crossbar's break point leaves to the bypass, CE, SR and carry-in
# inputs, and the carry from u_tile_0 into u_tile_4 above it. Both exist
# in user mode only.
if {$mode eq "user"} {
  set review_paths {
    one_hop_ps {u_tile_0/*.u_slice.registered_inverted*/CLK} {u_tile_0/e_out*}    {u_tile_1/*.u_slice.registered_inverted*/D}
    carry_ps   {u_tile_0/*.u_slice.registered_inverted*/CLK} {u_tile_0/carry_out} {u_tile_4/*.u_slice.registered_inverted*/D}
  }
  foreach {name from through to} $review_paths {
    set options [list -from [get_pins $from] -through [get_pins $through] -to [get_pins $to]]
    set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      figure $name none
      continue
    }
    set path [lindex $paths 0]
    figure $name [ps [get_property $path slack]] \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    with_output_to_variable text {report_checks -path_delay max {*}$options -format full_clock_expanded -digits 1}
    lappend path_reports "Design review, $name" $text
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Inputs and their times, so that a report older than its inputs is known
set input_files [list $tile_netlist $tile_spef $top_netlist $top_spef constraints/efpga_tile.sdc constraints/efpga_top.sdc]
set channel [open $report_file.part w]
puts $channel "==== Session"
puts $channel [format "%-22s %s" mode $mode]
puts $channel [format "%-22s %s" corner $corner]
puts $channel [format "%-22s %s" top_netlist $top_netlist]
puts $channel [format "%-22s %s" tile_netlist $tile_netlist]
puts $channel [format "%-22s %s" tile_parasitics "$tile_spef under [join $tile_names {, }]"]
puts $channel [format "%-22s %s" top_parasitics "$top_parasitics, $top_spef"]
puts $channel [format "%-22s %s" inputs [join [lmap file $input_files {string cat $file = [file mtime $file]}]]]
puts $channel [format "%-22s %s" unannotated_nets $unannotated]
puts $channel [format "%-22s %s" break_points [llength $break_points]]
puts $channel [format "%-22s %s" loop_cuts "$loop_cuts, $own_cuts of them beside the break points"]
foreach {clock pin} $references {
  puts $channel [format "%-22s %s" ${clock}_reference $pin]
}
puts $channel "\n==== Figures"
foreach line $figures {
  puts $channel $line
  puts "flat timing: $line"
}
foreach {title text} $path_reports {
  puts $channel "\n==== Path: $title"
  puts $channel [string trimright $text]
}
puts $channel "\n==== End"
close $channel
file rename -force $report_file.part $report_file
