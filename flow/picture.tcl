# ==========================================================================
# picture.tcl: small layout picture of a level
# ==========================================================================

source flow/common.tcl
source flow/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and the upper metals, the longer side in the level's own pixel count
if {[info exists ::env(PICTURE_PIXELS)]} {
  set picture_pixels $::env(PICTURE_PIXELS)
}
set die   [[ord::get_db_block] getDieArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set longest [expr {max([$die dx], [$die dy]) / double($dbu)}]
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
# Fillers would hide the cells of a finished level
lappend hidden -display_option [list {Instances/Physical/Fill cell} false]
save_image -resolution [expr {$longest / double($picture_pixels)}] {*}$hidden $::env(PICTURE)
