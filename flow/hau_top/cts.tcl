source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/place.odb
load_constraints
apply_flow_budgets
set_wire_rc -clock -layer M5

# TRUNK
# A chain of buffers placed by hand from the corner pin to the branch point. It is kept out of
# the tree builder's and the repairs' reach, so the branches all start from one point.
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set trunk {}
foreach point $trunk_points {
  set buffer [insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -location $point \
    -buffer_name clock_trunk -net_name clock_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  lappend trunk $inst
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
set branch_net [$net getName]

# BRANCHES
# The partitions' clock pins are balanced against the top's registers with each partition's own
# insertion, which its timing view gives.
clock_tree_synthesis -clk_nets $branch_net -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
set clock_tree_built 1
load_constraints
apply_flow_budgets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is left to the repairs on global routes and extracted wires. Repaired here, on estimated
# wires and the partitions' views, the top's input port paths were padded well past their margin:
# the top of 5969002 ended with 9.61% of its cell area in hold cells, the same layout repaired
# from global routing on with 6.64%.
detailed_placement
check_placement

report_stage_timing cts placement
save_stage cts
