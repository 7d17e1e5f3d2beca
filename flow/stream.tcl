# ==========================================================================
# stream.tcl: GDS merge of a level's final DEF
# ==========================================================================

source flow/common.tcl
source flow/$::env(LEVEL).tcl

set build_dir $::env(BUILD_DIR)
set gds_file  $build_dir/final.gds
file delete $gds_file

# KLayout finds relative LEF paths from the DEF's folder, so all are made
# absolute
set lef_files [lmap file [concat [list $tech_lef] $cell_lefs $macro_lefs] { file normalize $file }]
set gds_files [lmap file [concat $cell_gds $macro_gds] { file normalize $file }]
exec klayout -zz -r flow/gds.py \
  -rd def_file=$build_dir/final.def \
  -rd tech_file=$klayout_tech \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd top=$design \
  -rd out_file=$gds_file >@ stdout 2>@ stderr

if {![file exists $gds_file]} {
  error "stream.tcl: no $gds_file written"
}
