# ==========================================================================
# equivalence.tcl: netlist of a checkpoint for eqcheck
# ==========================================================================

read_db       $::env(INPUT)
write_verilog $::env(OUTPUT)
