# ==========================================================================
# scan_swap.tcl: every flop becomes its scan twin
# ==========================================================================

source flow/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The twin has two more pins, so each flop is made anew under its own name
# and keeps its nets. Scan-in stays open until the chains are stitched.
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_swap_pattern [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_swap_master $drive $flavour]]
  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops left without a twin would break a chain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

report_design_area
write_db  $build_dir/$stage.odb
write_def $build_dir/$stage.def
