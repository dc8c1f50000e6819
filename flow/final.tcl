source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/eco.odb
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# LAYOUT
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final

# NETLIST, PARASITICS AND CONSTRAINTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
write_verilog $build/final.v
write_sdc $build/final.sdc
report_stage_timing final extracted
