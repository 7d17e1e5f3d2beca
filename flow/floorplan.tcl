# ==========================================================================
# floorplan.tcl: die, rows, macros, pins and taps
# ==========================================================================

source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# --------------------------------------------------------------------------
# Cell area after the scan swap
# --------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp $scan_swap_pattern [$master getName] -> drive flavour]} {
    set master [$db findMaster [format $scan_swap_master $drive $flavour]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cell area after scan swap %.1f um2" $cell_area]

# --------------------------------------------------------------------------
# Tile: die from the cell area
# --------------------------------------------------------------------------

if {$design eq "efpga_tile"} {
  # The outline is twice as tall as wide and the core inside it holds the
  # cells at the target share: (w - 2m)(2w - 2m) = cells / utilization
  set core_target [expr {$cell_area / $utilization}]
  set m           $core_margin
  set die_width   [expr {(6 * $m + sqrt(36 * $m * $m - 8 * (4 * $m * $m - $core_target))) / 4}]
  set die_width   [snap_up $die_width $row_height]

  # The top steps tile rows by whole periods of its pitches with a channel
  # between rows of at most the array's limit, so a height that leaves no
  # such step grows until one does.
  set row_pitch [snap_up [expr {$aspect_ratio * $die_width + $array_channel_min}] $array_step_y]
  while {$row_pitch - $aspect_ratio * $die_width > $array_channel_max} {
    set die_width [expr {$die_width + $row_height}]
    set row_pitch [snap_up [expr {$aspect_ratio * $die_width + $array_channel_min}] $array_step_y]
  }
  set die_height  [expr {$aspect_ratio * $die_width}]
  set core_width  [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f%% of the core" \
    $die_width $die_height $core_width $core_height [expr {100 * $cell_area / $core_width / $core_height}]]

  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $tracks_script
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # South edge: tracks and frame bits in two halves around the controls
  set south_pins {}
  set half [expr {$tracks / 2}]
  for {set i 0} {$i < $half} {incr i} {
    lappend south_pins "s_in\[$i\]" "s_out\[$i\]" "cfg_frame_in\[$i\]" "cfg_frame_out\[$i\]"
  }
  lappend south_pins {*}$south_control_pins
  for {set i $half} {$i < $tracks} {incr i} {
    lappend south_pins "s_in\[$i\]" "s_out\[$i\]" "cfg_frame_in\[$i\]" "cfg_frame_out\[$i\]"
  }
  set pitch [expr {$core_width / [llength $south_pins]}]
  set index 0
  foreach name $south_pins {
    set x [expr {$core_margin + ($index + 0.5) * $pitch}]
    set south_x($name) $x
    pin_at $name $pin_layer_ns $x 0
    incr index
  }

  # North edge: each pin above its south partner
  foreach name [array names north_partner] {
    pin_at $name $pin_layer_ns $south_x($north_partner($name)) $die_height
  }

  # West and east edges: the wires of cluster c at its height, and each
  # east pin at the height of the west pin that it meets across a channel
  set band  [expr {$core_height / $clusters}]
  set pitch [expr {$band / (4 * $tracks)}]
  for {set c 0} {$c < $clusters} {incr c} {
    for {set k 0} {$k < $tracks} {incr k} {
      set bit   [expr {$tracks * $c + $k}]
      set y_in  [expr {$core_margin + $c * $band + (4 * $k + 1) * $pitch}]
      set y_out [expr {$core_margin + $c * $band + (4 * $k + 3) * $pitch}]
      pin_at "w_in\[$bit\]"  $pin_layer_ew 0 $y_in
      pin_at "w_out\[$bit\]" $pin_layer_ew 0 $y_out
      pin_at "e_in\[$bit\]"  $pin_layer_ew $die_width $y_out
      pin_at "e_out\[$bit\]" $pin_layer_ew $die_width $y_in
    }
  }
}

# --------------------------------------------------------------------------
# Top: tiles in two rows of four over the strip
# --------------------------------------------------------------------------

if {$design eq "efpga_top"} {
  set tile_master [$db findMaster efpga_tile]
  set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
  set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

  # Pitches keep the tiles' tracks and rows in step with the top's
  set pitch_x [snap_up [expr {$tile_width + $channel_min_x}] $macro_step_x]
  set pitch_y [snap_up [expr {$tile_height + $channel_min}] $macro_step_y]
  set channel_x [expr {$pitch_x - $tile_width}]
  set channel_y [expr {$pitch_y - $tile_height}]
  puts [format "floorplan: tile %.3f x %.3f um, channels %.3f and %.3f um" \
    $tile_width $tile_height $channel_x $channel_y]
  if {$channel_x > $channel_max || $channel_y > $channel_max} {
    error "floorplan: a channel is wider than $channel_max um"
  }

  # Strip height from the top's own cells
  set array_width [expr {3 * $pitch_x + $tile_width}]
  set die_width   [expr {$array_width + 2 * $array_margin}]
  set strip_rows  [expr {int(ceil($cell_area / $strip_utilization / ($die_width - 2 * $core_margin) / $row_height))}]
  set strip_top   [expr {$core_margin + max($strip_rows * $row_height, $strip_height_min)}]
  set row0_y      [snap_up [expr {$strip_top + $strip_channel_min}] $macro_step_y]
  set row1_y      [expr {$row0_y + $pitch_y}]
  set die_height  [expr {$row1_y + $tile_height + $array_margin}]
  set die_height  [snap_up $die_height $row_height]
  set core_top    [expr {$die_height - $core_margin}]
  set core_right  [snap_up [expr {$die_width - $core_margin}] $site_width]
  set die_width   [expr {$core_right + $core_margin}]

  initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
  source $tracks_script
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Tiles, numbered row by row from the south-west corner
  for {set t 0} {$t < 8} {incr t} {
    set x [expr {$array_margin + ($t % 4) * $pitch_x}]
    set y [expr {$t < 4 ? $row0_y : $row1_y}]
    set inst [$block findInst u_tile_$t]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set tile_x($t) $x
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

  # User ports under the middle of their tiles, the rest in the room that
  # this leaves round the middle of the die
  for {set t 0} {$t < 4} {incr t} {
    set pitch [expr {$tile_width * $user_pin_span / 64.0}]
    set start [expr {$tile_x($t) + $tile_width * (1 - $user_pin_span) / 2}]
    for {set k 0} {$k < 32} {incr k} {
      set bit [expr {32 * $t + $k}]
      set x [expr {$start + (2 * $k + 0.5) * $pitch}]
      pin_at "user_in\[$bit\]"  $pin_layer_ns $x 0
      pin_at "user_out\[$bit\]" $pin_layer_ns [expr {$x + $pitch}] 0
    }
  }
  set middle_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match user_in* $name] && ![string match user_out* $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend middle_pins $name
    }
  }
  set middle_pins [lsort -dictionary $middle_pins]
  set pitch  [expr {$middle_pin_pitch}]
  set x      [expr {$die_width / 2 - [llength $middle_pins] * $pitch / 2}]
  foreach name $middle_pins {
    pin_at $name $pin_layer_ns $x 0
    set x [expr {$x + $pitch}]
  }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
