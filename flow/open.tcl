# ==========================================================================
# open.tcl: load views, the stage's input and constraints
# ==========================================================================

source flow/common.tcl
source flow/$::env(LEVEL).tcl

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set corner    SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# Views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [kit_libs $corner $vt_all] {
  read_liberty $lib
}
foreach lib $macro_libs($corner) {
  read_liberty $lib
}

# Design
set input $::env(INPUT)
set netlist_input [expr {[file extension $input] eq ".v"}]
if {$netlist_input} {
  read_verilog $input
  link_design $design
} elseif {[file extension $input] eq ".def"} {
  read_def $input
} else {
  read_db $input
}

# Constraints and wire values
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
if {!$netlist_input} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
