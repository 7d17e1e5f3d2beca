# ==========================================================================
# open.tcl: load views, the stage's input and constraints
# ==========================================================================

source flow/common.tcl
source flow/$::env(LEVEL).tcl

# Hook points. A tool's own options and checks come from its hook file,
# and without one the stages use OpenROAD's commands alone.
proc clock_tree_options {} {
  return {}
}
proc wiring_faults {} {
  return {}
}
proc repair_settings {} {
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)

# From the clock tree on, clocks are propagated and both the slow and the
# fast corner are timed. A view is written at one corner a session.
set tree_stage [expr {[regexp {^([0-9]+)_} $stage -> step] && $step >= 4}]
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set tree_stage $::env(CLOCK_TREE_BUILT)
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built $tree_stage
}
set corners SS
if {$tree_stage} {
  set corners $repair_corners
}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
}
set corner [lindex $corners 0]

# Views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach timing_corner $corners {
    foreach lib [concat [kit_libs $timing_corner $vt_all] $macro_libs($timing_corner)] {
      read_liberty -corner $timing_corner $lib
    }
  }
} else {
  foreach lib [concat [kit_libs $corner $vt_all] $macro_libs($corner)] {
    read_liberty $lib
  }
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
repair_settings
