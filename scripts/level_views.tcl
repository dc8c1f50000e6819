source flow/common.tcl

load_kit SS
read_db $::env(CHECK_DB)
load_constraints

# A routed level is extracted, a placed one gets the placement estimate, and the source file
# says which.
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CLOCK TREE
# Before the tree the clock port drives every register of the level itself.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set tree [expr {$clock_loads <= 64 ? "built" : "none"}]

# PARASITICS
# A routed stage whose own extraction lies beside its database is taken as it is.
set stage_spef [file rootname $::env(CHECK_DB)].spef
file delete $out.spef
if {$routed && [file exists $stage_spef] && [file mtime $stage_spef] >= [file mtime $::env(CHECK_DB)] - 120} {
  file link -symbolic $out.spef [file normalize $stage_spef]
  set source "extracted with the routed database ($stage_spef)"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  set source "extracted from the routed database"
} else {
  estimate_parasitics -placement -spef_file $out.spef
  set source "estimated from placement"
}

# NETLIST
write_verilog $out.v

set summary [open $out.source w]
puts $summary "$level parasitics: $source ($::env(CHECK_DB)), clock tree: $tree ($clock_loads loads on the clock port)"
close $summary
puts "$level parasitics: $source"
