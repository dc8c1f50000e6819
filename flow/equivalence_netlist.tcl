# Netlist of the routed (or placed) level for the equivalence check, without the scan outputs, which the
# RTL ties low and the stitched chains now drive.
source flow/common.tcl
load_kit SS
read_db $build/[expr {[info exists ::env(EQUIV_STAGE)] ? $::env(EQUIV_STAGE) : {final}}].odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
