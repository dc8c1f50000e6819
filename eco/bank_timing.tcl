source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/patch.odb
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/patch.spef
read_spef $build/patch.spef
report_stage_timing patch extracted

# Fillers make room for the repair's cells.
remove_fillers

# CELLS THAT THE REPAIR MAY CHANGE
# Only the patch's cells and the nets on their pins are free; every other cell and net of the
# release is held, and its cells stay locked in place.
set start_statuses [dict create]
set held {}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair: [dict size $free_nets] nets free"

# REPAIR
# The cones come from synthesis at its sizes, and their decode nets of fanout 16 reached 297 ps of
# slew at SS on the extracted layout, against the limit of 320 ps. They are buffered with half the
# slew limit in hand, which took the worst setup slack from -122 to -67 ps, and the setup repair
# does the rest.
global_route -start_incremental
repair_design -slew_margin 50
repair_timing -setup -setup_margin [expr {$setup_margin + 3}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells
detailed_placement
check_placement
foreach object $held {
  $object setDoNotTouch 0
}
dict for {name status} $start_statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets"
  if {!$violations} break
  repair_antennas
  detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage eco
