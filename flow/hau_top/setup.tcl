# OUTLINE
# 1.5:1 die. The top's own logic lives in the west strip (x 0-24), the north strip (y 329-354)
# and the east strip (x 527-531, result port buffers only); partitions are placed R0.
set die_area [list 0 0 $top_width $top_height]
set core_area $die_area                ;# u_finish spans the full height
set partition_halo 1.0                 ;# rows kept off each partition edge
set north_pins_centre 230.0            ;# the middle channel
set north_pins_span 60.0
set intake_centre 165.3                ;# the row channel
set intake_span 160.0
set clock_x 6.0                        ;# clk on the south edge, at the south-west corner

# LAYERS
# Signals up to M7, which runs vertically over the partitions; M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.65

# CLOCK TREE
# The trunk runs up the west strip to the row channel and along it to the crossing with the
# middle channel (x 230 um), where the branches to the five partition clock pins and to the
# top's own registers begin. Buffers stand 85 to 110 um apart: at 45 um the nine stages took
# 320 ps at SS, more than the top's share of the insertion.
# SLVT buffers, since the trunk and branches take most of the insertion budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_points {{12 100} {60 163} {145 163} {230 163}}
set clock_max_skew 20

# REPAIR
set setup_margin 0
set hold_margin 5
# The sign-off command takes the reference pin of the port budgets for each corner alone, and the
# finish partition's whole run of 31ee5da read input hold 8.4 ps worse at SS than the flow did.
set port_hold_extra {* 4}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_stem_ports {fill_valid intake0_valid intake1_valid req_ready}
set fast_hold_slack 12

# FLOW BUDGETS
# The top's own hops get the top's share of the bus plan's budget, 430 ps (apply_flow_budgets).
# The paths through each partition pin of such a hop are timed against 440 ps plus the bank's side
# at that port, from the bank's routed database and constraints at SS, rounded down to whole ps:
# one figure a pin, in a file that scripts/flow_budget.py writes (make flow-budgets). The figures
# follow the bank's layout alone, and make check-flow-budget fails once one is more than 10 ps off
# its derivation. Release 1.2 timed each group of pins against the side of the hop's worst path in
# flat timing, which moved from bit to bit at each build of the top (Area recovery of release
# 1.2, section Flow budgets).
source flow/hau_top/flow_budgets.tcl

# ROUTING
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
