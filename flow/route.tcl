source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/cts.odb
set clock_tree_built 1
load_constraints
apply_flow_budgets
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_timing global_route global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
pad_input_stems
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
report_stage_timing repaired_route global_routing

# DETAILED ROUTE
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage route
