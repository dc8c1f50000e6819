source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/place.odb
load_constraints
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and register files on a tree of their own, apart from the
# registers. Their clock pins are taken off the clock net here and hung on the register tree
# once it stands.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_cells} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

if {[info exists clone_gate_sinks]} {
  source flow/clone_gates.tcl
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

foreach iterm $macro_clock_pins {
  hang_on_register_tree $iterm
}
puts "macro clock pins on the register tree: [llength $macro_clock_pins]"
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source flow/scan_reorder.tcl
  detailed_placement
}
set_propagated_clock [all_clocks]

# REPAIR AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
set clock_tree_built 1
load_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# The kit's hold buffers (HB*) fall under the general bar on weak cells; hold repair may use them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement

report_stage_timing cts placement
save_stage cts
