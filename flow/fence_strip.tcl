# ==========================================================================
# fence_strip.tcl: top repair cells into the strip unless a tile needs them
# ==========================================================================

# Repair adds cells outside every group, and legalization may put them in
# a column channel beside a tile. A net between two such cells must then
# cross the tile, whose layers up to M6 are blocked, and global routing
# overflows at the tile's edge. New cells that reach a tile pin through
# buffers and inverters alone stay free, and the rest is fenced into the
# strip before legalization.
if {$design eq "efpga_top"} {
  set block [ord::get_db_block]

  # Buffer chains walked outward from the tile pins
  set tile_side {}
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $tile_side $name] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
          continue
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        dict set tile_side $name 1
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && ![[$other getNet] isSpecial]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }

  set strip_group [$block findGroup strip]
  set fenced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![dict exists $tile_side [$inst getName]]} {
      $strip_group addInst $inst
      incr fenced
    }
  }
  puts "strip fence: [dict size $tile_side] cells serve tiles, $fenced fenced into the strip"
}
