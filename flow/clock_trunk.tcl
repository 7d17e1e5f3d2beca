# ==========================================================================
# clock_trunk.tcl: user-clock H-tree and root gates over the strip
# ==========================================================================

# The tree builder splits user_clk at the port, so that no two tiles share
# any of its insertion delay, and the derates of flat timing then act on
# the whole of it. Here the root gates are placed under their column of
# tiles, and an H-tree of held buffers over the strip carries the clock
# from the port to the columns. The tile branches, the repeaters up to the
# upper row and the strip's delay up to the tiles' registers are held
# cells too, and their nets are held, so that the builder makes only the
# trees of the strip's taps.
#
# Left to the builder, those parts changed with every top netlist: the
# strip's delay chain came out one stage short in R22 (8 stages against
# 9), and the flat skew moved between 82.2 and 104.2 ps over R19, R22 and
# R23 with the tile layout unchanged.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set trunk_cells {}
proc trunk_buffer {cell loads x y name} {
  global trunk_cells
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  lappend trunk_cells [get_full_name $buffer]
  return [get_full_name $buffer]
}

# --------------------------------------------------------------------------
# Tile clock pins and root gates
# --------------------------------------------------------------------------

# Columns by the x of the tiles' clock pins, each with its tiles' pin
# heights and root gates
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $tile_clock_pin]
  lassign [$pin getAvgXY] found x y
  set gate [driver_of [$pin getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "clock trunk: [$inst getName]/$tile_clock_pin is not driven by a clock gate"
  }
  dict lappend columns $x [list [microns $y] [$inst getName] [$gate getName]]
}
set column_xs [lsort -integer [dict keys $columns]]

# Gates and the trunk run along the top of the strip, under the pins
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set gate_y    [expr {[microns [$strip_box yMax]] - $macro_halo - 2 * $row_height}]
set trunk_y   [expr {$gate_y - $clock_trunk_drop}]

# Strip registers on user_clk, each to the nearest column
set root_net [[$block findBTerm $tile_clock_pin] getNet]
set strip_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest [lindex $column_xs 0]
  foreach column_x $column_xs {
    if {abs($x - $column_x) < abs($x - $nearest)} {
      set nearest $column_x
    }
  }
  dict lappend strip_loads $nearest "[$inst getName]/[[$iterm getMTerm] getName]"
}

# --------------------------------------------------------------------------
# Columns
# --------------------------------------------------------------------------

# Both gates of a column stand side by side under its pins, each with a
# buffer of the same cell after it. The strip's tap stands at the column's
# x and at the mean height of its registers.
set strip_taps {}
set gate_cells {}
set column_nodes {}
set tap_nodes {}
foreach column_x $column_xs {
  set x [microns $column_x]
  set column_loads {}
  set gate_x [expr {$x - $clock_gate_spacing / 2.0}]
  set upper 0
  foreach entry [lsort -real -index 0 [dict get $columns $column_x]] {
    lassign $entry pin_y tile gate
    place_inst -name $gate -location [list $gate_x $gate_y] -status PLACED
    trunk_buffer $tile_drive_cell [list $tile/$tile_clock_pin] $gate_x [expr {$gate_y - $row_height}] tile_clock_drive

    # Upper row: a repeater below the pin, at the end of the wire over the
    # lower tile. Lower row: a short chain before the gate, of about the
    # repeater's delay.
    set head $gate/CLK
    if {$upper} {
      set repeat_y [expr {$pin_y - $macro_halo - $row_height}]
      trunk_buffer $tile_repeat_cell [list $tile/$tile_clock_pin] $x $repeat_y tile_clock_repeat
    } else {
      for {set step 0} {$step < $tile_match_stages} {incr step} {
        set match [trunk_buffer $tile_match_cell [list $gate/CLK] $gate_x [expr {$gate_y + $row_height}] tile_clock_match]
        if {!$step} {
          set head $match/A
        }
      }
    }
    lappend gate_cells $gate
    lappend column_loads $head
    set gate_x [expr {$gate_x + $clock_gate_spacing}]
    set upper 1
  }

  set loads [dict get $strip_loads $column_x]
  set tap_y 0.0
  foreach load $loads {
    lassign [[$block findITerm $load] getAvgXY] found load_x load_y
    set tap_y [expr {$tap_y + [microns $load_y] / [llength $loads]}]
  }
  set tap [trunk_buffer $clock_tap_cell $loads $x $tap_y strip_clock_tap]
  lappend strip_taps $tap
  lappend tap_nodes [list $x [list $tap/A]]
  lappend column_nodes [list $x $column_loads]
}

# --------------------------------------------------------------------------
# H-tree
# --------------------------------------------------------------------------

# Each level joins neighbouring pairs with a buffer at their midpoint, so
# that both branches of a node are of one length, until one node is left.
# The loads given join the last level.
proc h_tree {nodes y name {loads_at_root {}}} {
  global clock_trunk_cell
  if {[llength $nodes] & ([llength $nodes] - 1)} {
    error "clock trunk: [llength $nodes] columns, not a power of two"
  }
  while {[llength $nodes] > 1} {
    set joined {}
    set last [expr {[llength $nodes] == 2}]
    foreach {left right} $nodes {
      lassign $left  left_x  left_loads
      lassign $right right_x right_loads
      set x [expr {($left_x + $right_x) / 2.0}]
      set loads [concat $left_loads $right_loads]
      if {$last} {
        set loads [concat $loads $loads_at_root]
      }
      lappend joined [list $x [list [trunk_buffer $clock_trunk_cell $loads $x $y $name]/A]]
    }
    set nodes $joined
  }
  return [lindex $nodes 0 1]
}

# The strip's taps have a tree of their own, which meets the gates' tree
# at its root, so that the strip's registers share their delay to the
# tiles' registers' arrival, in every mode
set tap_heights {}
foreach tap $strip_taps {
  lappend tap_heights [lindex [[$block findInst $tap] getLocation] 1]
}
set strip_tree_y [microns [expr {[tcl::mathop::+ {*}$tap_heights] / double([llength $tap_heights])}]]
set strip_root [h_tree $tap_nodes $strip_tree_y strip_clock_branch]

# --------------------------------------------------------------------------
# Strip delay chain
# --------------------------------------------------------------------------

# A fixed chain before the strip's tree stands for the tile's insertion
# delay. balance_tile_clocks.tcl adds or takes off whole stages at its end.
set root_x [expr {([microns [lindex $column_xs 0]] + [microns [lindex $column_xs end]]) / 2.0}]
set chain_y [expr {$strip_tree_y + $row_height}]
for {set step 0} {$step < $strip_delay_stages} {incr step} {
  set strip_root [trunk_buffer $strip_delay_cell [list $strip_root] $root_x $chain_y strip_clock_chain]/A
}
h_tree $column_nodes $trunk_y clock_branch $strip_root

# Held in the strip, so that neither the tree builder nor repair rebuilds
# them, and legalized there with the rest of the strip. The upper row's
# repeaters stand in the channel below their tiles, outside the strip.
set strip_group [$block findGroup strip]
foreach name $trunk_cells {
  set inst [$block findInst $name]
  if {![string match tile_clock_repeat* $name]} {
    $strip_group addInst $inst
  }
  set_dont_touch [get_cells $name]
}

# Trunk nets held too: the builder otherwise buffers the nets that held
# cells drive. The taps' nets to the strip's registers stay free.
set held_nets [list $root_net]
foreach name [concat $trunk_cells $gate_cells] {
  if {[string match strip_clock_tap* $name]} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend held_nets [$iterm getNet]
    }
  }
}
foreach net $held_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "clock trunk: [llength $column_xs] columns, [llength $trunk_cells] buffers"
