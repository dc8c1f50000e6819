source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/route.odb
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_stage_timing route extracted

# REPAIR
# The last misses are repaired on extracted wires; fillers make room for new cells, and only the
# nets that the repair touched are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage eco
