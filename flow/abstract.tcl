source flow/common.tcl
set corner $::env(FLOW_CORNER)

# DESIGN
load_kit $corner
read_db $build/final.odb

# The views are timed without the port driving cell, which would be counted into every arc.
set ideal_port_drive 1
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
