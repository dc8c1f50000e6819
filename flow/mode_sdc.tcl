source flow/common.tcl

# DESIGN
load_kit SS
read_db $build/final.odb
read_spef $build/final.spef

# SHIFT MODE
# The hand-off constraints of scan shift, with the port budgets' reference resolved on this layout.
set clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]
write_sdc $build/final_shift.sdc
