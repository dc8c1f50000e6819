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
set db [ord::get_db]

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
# PORT PATHS
# A port whose setup slack fell over 3 ps below the start's, or over 1 ps where it had under 20 ps,
# where the ECO's routes pushed its wires aside, gets buffers and inverters of its worst path
# swapped for cells of the same footprint, from the port inwards, until its slack is back: each for
# the one that brings the slack nearest the start's while hold keeps its margin. The sign-off
# command reads such paths up to 7 ps worse than this session: hit_w_in[36], 8.9 ps here at the
# start, missed setup by 1.8 ps in the whole run of the first layout. The port's side must stay near the start's in
# both directions, since the top's flow budgets hold it within 10 ps. In the first layout of this
# ECO the receiving side of fill_n_in[172] grew by 10.8 ps; swapped for the most slack, it shrank
# by 17.9 ps.
proc footprint_twins {master} {
  global db dont_use_cells
  if {![regexp {^(BUF|INV)x} [$master getName] -> family]} {
    return {}
  }
  set twins {}
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![string match ${family}x*_ASAP7_75t_*L $name] || [$candidate getWidth] != [$master getWidth]} continue
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend twins $name
      }
    }
  }
  return $twins
}

set start_slacks [open $build/start_port_slacks.txt]
set swapped {}
set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
while {[gets $start_slacks line] >= 0} {
  lassign $line name before
  set port [get_ports $name]
  set now [get_property $port slack_max]
  set allowed [expr {$before < 20 ? 1 : 3}]
  if {![string is double -strict $now] || $now >= $before - $allowed} continue
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $direction $port -path_delay max] 0]
  if {$path eq {}} continue
  set end [get_property $path endpoint]
  foreach point [get_property $path points] {
    if {[get_property $port slack_max] >= $before - $allowed} break
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match eco_* [$inst getName]]} continue
    set original [[$inst getMaster] getName]
    set cell [get_cells [$inst getName]]
    set best $original
    set current [get_property $port slack_max]
    set best_slack $current
    $inst setDoNotTouch 0
    foreach twin [footprint_twins [$inst getMaster]] {
      replace_cell $cell $twin
      set slack [get_property $port slack_max]
      if {$slack > $current && abs($slack - $before) < abs($best_slack - $before)
          && [sta::worst_slack -min] >= $hold_floor
          && ([get_property $end is_port] || [get_property $end slack_min] >= $hold_margin)} {
        set best $twin
        set best_slack $slack
      }
    }
    replace_cell $cell $best
    $inst setDoNotTouch 1
    if {$best ne $original} {
      lappend swapped "[$inst getName] $original $best"
    }
  }
  puts "port $name: setup slack [format %.1f $before] ps at the start, [format %.1f $now] ps, [format %.1f [get_property $port slack_max]] ps after the swaps"
}
close $start_slacks
puts "port paths: [llength $swapped] cells swapped $swapped"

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
