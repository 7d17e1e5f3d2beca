# ==========================================================================
# global_place.tcl: first global placement, before scan stitching
# ==========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Tile: one band of the column for each cluster
# --------------------------------------------------------------------------

# Registers and kit cells carry their cluster in their names. Other cells
# join the cluster that most of their close neighbours belong to, so that
# each cluster's logic lies at the height of its own west and east pins.
# The placer wants rows outside every band, so a few rows between bands
# stay open; repair buffers can use them.
if {$design eq "efpga_tile" && $cluster_guides} {
  set core      [$block getCoreArea]
  set rows      [llength [$block getRows]]
  set row_pitch [expr {([$core yMax] - [$core yMin]) / $rows}]
  set cluster_of {}
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    if {[regexp {^gen_cluster\\?\[([0-9]+)\\?\]} [$inst getName] -> cluster]} {
      dict set cluster_of [$inst getName] $cluster
    } else {
      lappend free $inst
    }
  }
  # The last pass counts wide nets too, and what is still free then (the
  # chain padding, port buffers) goes to the band of cluster 0, since the
  # placer gives cells outside every band no rows
  for {set pass 0} {$pass <= $guide_passes} {incr pass} {
    set fanout_max [expr {$pass < $guide_passes ? $guide_fanout_max : 1000000}]
    set still_free {}
    foreach inst $free {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $fanout_max} {
          continue
        }
        foreach neighbour [$net getITerms] {
          set name [[$neighbour getInst] getName]
          if {[dict exists $cluster_of $name]} {
            dict incr votes [dict get $cluster_of $name]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still_free $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set cluster_of [$inst getName] $best
    }
    set free $still_free
  }
  foreach inst $free {
    dict set cluster_of [$inst getName] 0
  }

  for {set c 0} {$c < $clusters} {incr c} {
    set region($c) [odb::dbRegion_create $block cluster_$c]
    $region($c) setRegionType INCLUSIVE
    set low  [expr {[$core yMin] + ($rows * $c / $clusters) * $row_pitch}]
    set high [expr {[$core yMin] + ($rows * ($c + 1) / $clusters - $guide_gap_rows) * $row_pitch}]
    odb::dbBox_create $region($c) [$core xMin] $low [$core xMax] $high
    set group($c) [odb::dbGroup_create $region($c) cluster_$c]
  }
  dict for {name cluster} $cluster_of {
    $group($cluster) addInst [$block findInst $name]
  }
  puts "cluster guides: [dict size $cluster_of] cells in bands, [llength $free] of them by default"
}

# --------------------------------------------------------------------------
# Top: logic stays in the strip
# --------------------------------------------------------------------------

# The channels take only buffers, taps and ties. The synthesized cells are
# fenced into the strip, and the buffers that placement and repair add
# stay free, so that a net between two tiles is buffered in the channel it
# crosses and not dragged down to the strip.
if {$design eq "efpga_top"} {
  set array_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set core   [$block getCoreArea]
  set region [odb::dbRegion_create $block strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $array_bottom
  set group [odb::dbGroup_create $region strip]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
