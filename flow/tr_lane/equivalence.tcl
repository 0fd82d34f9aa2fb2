source flow/common.tcl
source flow/tr_lane/settings.tcl

# The placed netlist for the equivalence check, without the scan outputs, which the RTL ties low
# and the chains now drive.
read_kit ss
read_db $build/5_scan.odb
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
