source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit SS
read_db $build/floorplan.odb
load_constraints
apply_flow_budgets

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
buffer_ports
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement
check_placement
global_connect

report_placed_timing place
save_stage place
