# ==========================================================================
# fence_strip.tcl: top repair cells into the strip unless a tile needs them
# ==========================================================================

# Repair adds cells outside every group, and the legalizer keeps such a
# cell out of the strip's region. A buffer between the strip and the lower
# row then lands just inside the nearest channel's mouth, and its nets run
# up through the mouth and back (R07). Only repeaters between tiles and
# trees that reach the upper row stay free, and the rest is fenced into
# the strip before legalization.
if {$design eq "efpga_top"} {
  set block [ord::get_db_block]

  # Lower row of tiles
  set lower_row_bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bottom [[$inst getBBox] yMin]
      if {$lower_row_bottom eq "" || $bottom < $lower_row_bottom} {
        set lower_row_bottom $bottom
      }
    }
  }

  proc new_buffer {inst} {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      return 0
    }
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  }

  # Buffer trees and the pins at their ends. Tie cells count as neither
  # end, so a tie's buffers stay beside the tile pins that they hold.
  set tree_of {}
  set free {}
  foreach start [$block getInsts] {
    set name [$start getName]
    if {[dict exists $tree_of $name] || ![new_buffer $start]} {
      continue
    }
    set members [list $start]
    dict set tree_of $name 1
    set strip_end 0
    set tile_end 0
    set upper_end 0
    for {set index 0} {$index < [llength $members]} {incr index} {
      foreach iterm [[lindex $members $index] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$net getBTermCount] > 0} {
          set strip_end 1
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [$inst getMaster]
          if {[dict exists $tree_of [$inst getName]]} {
            continue
          }
          if {[new_buffer $inst]} {
            dict set tree_of [$inst getName] 1
            lappend members $inst
          } elseif {[$master isBlock]} {
            set tile_end 1
            if {[[$inst getBBox] yMin] > $lower_row_bottom} {
              set upper_end 1
            }
          } elseif {![string match TIE* [$master getName]]} {
            set strip_end 1
          }
        }
      }
    }
    if {$upper_end || ($tile_end && !$strip_end)} {
      foreach inst $members {
        dict set free [$inst getName] 1
      }
    }
  }

  set strip_group [$block findGroup strip]
  set fenced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![dict exists $free [$inst getName]]} {
      $strip_group addInst $inst
      incr fenced
    }
  }
  puts "strip fence: [dict size $free] cells serve tiles, $fenced fenced into the strip"
}
