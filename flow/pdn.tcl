# ==========================================================================
# pdn.tcl: power grid
# ==========================================================================

source flow/open.tcl

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Tile: rails, M5 straps, M6 straps as the block's pins
# --------------------------------------------------------------------------

if {$design eq "efpga_tile"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
  add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -pitch $pdn_m6_pitch -offset $pdn_m6_offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# --------------------------------------------------------------------------
# Top: bump meshes on M9 and M8, M7 straps down to the tiles, strip rails
# --------------------------------------------------------------------------

if {$design eq "efpga_top"} {
  set core [$block getCoreArea]
  set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]

  # Each bump row and column: the VDD strap below or left of the bump
  # centre, the VSS strap above or right of it
  set m9_offset [expr {$bump_offset - $bump_strap_split / 2 - $core_x}]
  set m8_offset [expr {$bump_offset - $bump_strap_split / 2 - $core_y}]

  # M7 runs across the rails of the strip and the channels, so they join it
  # by via stacks. M5 would run the same way as M7 and meet it nowhere.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset
  add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -pitch $bump_pitch -offset $m8_offset \
    -spacing [expr {$bump_strap_split - $pdn_m8_width}] -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -pitch $bump_pitch -offset $m9_offset \
    -spacing [expr {$bump_strap_split - $pdn_m9_width}] -starts_with POWER

  # A pair of M7 straps in the middle of every channel between tiles, which
  # the regular pitch can miss
  for {set t 0} {$t < 3} {incr t} {
    set west [[$block findInst u_tile_$t] getBBox]
    set east [[$block findInst u_tile_[expr {$t + 1}]] getBBox]
    set middle [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu - $core_x}]
    set offset [expr {$middle - $pdn_m7_width - $pdn_channel_spacing / 2}]
    add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_channel_spacing \
      -pitch $pdn_m7_pitch -offset $offset -number_of_straps 1
  }

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The M6 to M7 vias need wider cut spacing than the grid's default
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells efpga_tile -grid_over_boundary
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
