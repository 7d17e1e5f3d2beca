# ==========================================================================
# level_pictures.tcl: placement, clock and grid pictures of a level
# ==========================================================================

source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Frame
# --------------------------------------------------------------------------

# The margin leaves room for the pin markers outside the die. Without
# -area the viewer's own window would set the frame.
set die      [$block getDieArea]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set longest  [expr {max([$die dx], [$die dy]) / $dbu}]
set margin   [expr {0.04 * $longest}]
set area     [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
                   [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
set pixels   $::env(PICTURE_PIXELS)
set prefix   $::env(PICTURE_PREFIX)
set scratch  [file normalize [file dirname $::env(DEF)]/pictures]
file mkdir $scratch

# The viewer skips a cell smaller than a pixel, so each picture is drawn
# finer by its oversampling and then shrunk to the asked size
proc draw {kind oversampling shrink_options} {
  global area longest margin pixels prefix scratch
  set full       $scratch/$kind.png
  set resolution [expr {($longest + 2 * $margin) / ($pixels * $oversampling)}]
  save_image -area $area -resolution $resolution $full
  exec magick $full {*}$shrink_options -resize ${pixels}x${pixels} \
    -alpha off -colors 64 -strip ${prefix}_$kind.png
}

gui::set_display_controls "Misc/Scale bar"           visible false
gui::set_display_controls "Misc/Regions"             visible false
gui::set_display_controls "Misc/Instances/Names"     visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Instances/Physical/*"     visible false

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Routing hidden by shape, so that the ports keep their markers
gui::set_display_controls "Shape Types/Routing/*"    visible false
gui::set_display_controls "Misc/Instances/Pins"      visible false
gui::set_display_controls "Nets/Power"               visible false
gui::set_display_controls "Nets/Ground"              visible false

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 2
  }
}
draw placement 4 {}
gui::clear_highlights -1

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Nets and drivers of one tree, from its port through every cell whose
# output drives another clock net; a tile's clock pin ends the walk
proc clock_tree {root} {
  set nets    [dict create]
  set drivers [dict create]
  set queue   [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
          dict set drivers [$inst getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [list [dict keys $nets] [dict keys $drivers]]
}

gui::set_display_controls "Layers/*"                 visible false
gui::set_display_controls "Shape Types/Routing/*"    visible true
gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Nets/Clock"               visible true
gui::set_display_controls "Instances/StdCells/*"     visible false

# Tiles drawn this fine come out hatched over and bury the trunks, so they
# stay hidden; their outlines still show
gui::set_display_controls "Instances/Macro"          visible false

# One highlight group a tree, in the order of the clock ports' names
set clock_ports {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] eq "CLOCK"} {
    lappend clock_ports [$port getName]
  }
}
set group 0
foreach port [lsort $clock_ports] {
  lassign [clock_tree [[$block findBTerm $port] getNet]] nets drivers
  puts "$port: [llength $nets] nets, [llength $drivers] drivers, group $group"
  foreach net $nets {
    gui::highlight_net $net $group
  }
  foreach inst $drivers {
    gui::highlight_inst $inst $group
  }
  incr group
}
draw clock 2 {-morphology Dilate Square:1}
gui::clear_highlights -1

# --------------------------------------------------------------------------
# Supply grid
# --------------------------------------------------------------------------

# Layers of the supply wires, and of the tiles' supply pins under them
set grid_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [[$inst getMaster] getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$pin getMPins] {
      foreach shape [$mpin getGeometry] {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
puts "grid layers: [dict keys $grid_layers]"

gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Nets/Power"               visible true
gui::set_display_controls "Nets/Ground"              visible true
gui::set_display_controls "Instances/Macro"          visible true
foreach layer [dict keys $grid_layers] {
  gui::set_display_controls "Layers/$layer"          visible true
}
draw grid 2 {}
