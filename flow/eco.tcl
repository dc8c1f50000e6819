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

# PORT BUFFERS
# Setup repair may take an input port's buffer away and leave logic on the pin (four bank ports
# in the whole sign-off run of a539f24). Such a port gets a buffer before its loads again, and
# the repair below keeps it.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [get_pins [$iterm getName /]]
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
      -buffer_name port_buffer -net_name port_buffer]
    lappend port_buffers $buffer
  }
}
puts "port buffers restored: [llength $port_buffers]"
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
repair_design
# Setup is repaired with 3 ps more in hand than in the earlier stages, and the hold repair keeps
# that margin: the whole sign-off run of the bank on 77b0ddd read setup 0.96 ps worse than this
# stage's final report (-0.66 ps at hit_w_in[44] against +0.3 ps), on input paths whose hold
# buffers the hold repair had put in after the setup repair.
set eco_setup_margin [expr {$setup_margin + 3}]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin {*}$hold_options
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
