source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit_corners
read_db $build/route.odb
set clock_tree_built 1
load_constraints
apply_flow_budgets
set_propagated_clock [all_clocks]

# PORT HOLD MARGIN
# This session times both corners against one reference pin for the port budgets, while the
# sign-off command, one corner at a time, takes the pin nearest each corner's own mean, and flat
# timing the mean over both levels' registers. A level that sets port_hold_extra, pairs of a port
# pattern and a time in order, has those ports' minimum delays moved by that time here, so that
# its port paths keep more hold in hand than its own paths.
proc move_port_minimums {share} {
  global port_hold_extra
  if {![info exists port_hold_extra]} return
  set outside [at_mean_arrival clk]
  foreach {pattern extra} $port_hold_extra {
    set inputs [delete_from_list [get_ports -quiet $pattern -filter "direction == input"] [get_ports clk]]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay {*}$outside -min [expr {-$share * $extra}] $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$outside -min [expr {$share * $extra}] $outputs
    }
  }
}
move_port_minimums 1

# PORT SETUP FOR THE LEVEL ABOVE
# A level that sets port_setup_delays, pairs of an input port pattern and a time, has those
# ports timed here against that larger maximum delay as well, so that the repair shortens their
# paths for the level above. The top built on 67c96c7 met the finish partition's res_ready pin
# with a window of 5 ps between its setup at SS and its hold at FF, and missed setup by 15.9 ps
# once its hold repair put a buffer there.
if {[info exists port_setup_delays]} {
  set outside [at_mean_arrival clk]
  foreach {pattern time} $port_setup_delays {
    set_input_delay {*}$outside -max $time [get_ports $pattern]
  }
}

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
# ENABLES OF SPLIT CLOCK GATES
# The enable of a clock gate split into copies (flow/clone_gates.tcl) reaches every copy, and
# held against the repairs it broke the slew limit at the FIFO gates' copies (36 pins at SS, up
# to 396 ps, on the finish partition built on 67c96c7). Such nets are released for the repair
# below, which buffers them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm ENA] getNet]
  set gates 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates > 1} {
    $net setDoNotTouch 0
  }
}
# SCAN ENABLE SLEW
# scan_en is held by case analysis in both modes, and the timer propagates no transition from a
# pin held constant, so the slew repair saw none on its tree: the top's whole sign-off run on
# 77880fa read 327.3 ps at SS at 40 scan enable pins of u_intake.entry_data, against 320 ps, where
# the sign-off command judges the slew of every net. The case analysis is lifted for the slew
# repairs of this stage, and set again for the timing repairs.
proc repair_design_scan_free {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
repair_design_scan_free
# Setup is repaired with 3 ps more in hand than in the earlier stages, and the hold repair keeps
# that margin: the whole sign-off run of the bank on 77b0ddd read setup 0.96 ps worse than this
# stage's final report (-0.66 ps at hit_w_in[44] against +0.3 ps), on input paths whose hold
# buffers the hold repair had put in after the setup repair.
set eco_setup_margin [expr {$setup_margin + 3}]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin {*}$hold_options
set_dont_use $hold_cells

# HOLD LEFT BY THE REPAIR
# The repair leaves an end whose whole window is narrower than both margins, and pads nothing
# there: in the top built with the flow budgets, intake1_valid into the intake's
# occupancy count kept 11 ps of setup and -4.3 ps of hold, the setup through the other lane's
# valid. Such an end gets delay cells at the pin of its hold path that has the most setup slack,
# one at a time, the smallest that restores the margin or the largest that keeps setup.
set delay_cells [lsort -dictionary $hold_cells]
set padded {}
unset_dont_use $hold_cells
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.05}] \
    -group_path_count 50 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  for {set round 0} {$round < 3} {incr round} {
    set hold [get_property $end slack_min]
    if {$hold >= $hold_margin} break
    set best {}
    set best_setup -1e9
    foreach point [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      if {[get_property $pin is_register_clock]} continue
      set setup [get_property $pin slack_max]
      if {$setup > $best_setup} {
        set best $pin
        set best_setup $setup
      }
    }
    # The smallest delay cell takes about 20 ps at SS.
    if {$best eq {} || $best_setup < $eco_setup_margin + 25} break
    set added {}
    foreach cell $delay_cells {
      if {$added ne {}} {
        replace_cell $added $cell
      } else {
        set added [insert_buffer -buffer_cell $cell -load_pins [list $best] -buffer_name hold_left \
          -net_name hold_left]
      }
      if {[get_property $best slack_max] < $eco_setup_margin} {
        set index [lsearch -exact $delay_cells $cell]
        if {$index > 0} {
          replace_cell $added [lindex $delay_cells [expr {$index - 1}]]
        }
        break
      }
      if {[get_property $end slack_min] >= $hold_margin} break
    }
    if {[get_property $best slack_max] < $eco_setup_margin} {
      puts "hold left: [get_full_name $end], setup at [get_full_name $best] under the margin"
      break
    }
    lappend padded "[get_full_name $end] [get_full_name $best] [get_property $added ref_name]"
  }
}
set_dont_use $hold_cells
puts "hold left by the repair, padded: [llength $padded] $padded"

# HOLD CELLS ON SHORT PATHS
# Hold repair pads an end at its D pin, where the setup path passes too, and the extracted layout
# reads setup a few ps worse than this session: the top built on 81b9b9b ended 1.5 ps short at
# u_intake.occupancy[1], through hold14443 (a BUFx2 in LVT, 23 ps at SS). A level that sets
# fast_hold_slack has each hold cell on the setup path of an end with less setup slack than that
# swapped for the same cell in SLVT, where the end keeps its hold margin.
if {[info exists fast_hold_slack]} {
  set swapped {}
  unset_dont_use $hold_cells
  foreach path_end [find_timing_paths -path_delay max -slack_max $fast_hold_slack \
      -group_path_count 500 -endpoint_path_count 1] {
    set end [get_property $path_end endpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![string match hold* [get_full_name $cell]]} continue
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast]} continue
      replace_cell $cell $fast
      if {[get_property $end slack_min] < $hold_margin} {
        replace_cell $cell $master
        continue
      }
      lappend swapped "[get_full_name $cell] $fast"
    }
  }
  set_dont_use $hold_cells
  puts "hold cells in SLVT on short paths: [llength $swapped] $swapped"
}

# The ports' own minimum delays again, so that the pins below are judged as the sign-off command
# and flat timing judge them.
move_port_minimums 0

# HOLD AT PARTITION PINS
# Where setup and hold both bind at a partition's pin, the hold repair's cells are taken back for
# the setup they cost: the routed top of 31ee5da left res_ready into the finish partition 0.6 ps
# under zero hold in flat timing, with 3.2 ps of setup there. A partition pin short of the hold
# margin gets the driving buffer, among these, that leaves the lesser of its setup and hold slacks
# the largest: in flat timing a BUFx5 gave 2.3 ps of hold and 2.8 ps of setup, a BUFx4 4.3 and
# -1.3 ps.
set pin_drivers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_L}
set resized_drivers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FLOW_PARTITIONS) [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq {} || [get_property $pin slack_min] >= $hold_margin} continue
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {}} continue
    set original [[$driver getMaster] getName]
    if {[lsearch -exact $pin_drivers $original] < 0} continue
    set cell [get_cells [$driver getName]]
    set best $original
    set best_score [expr {min([get_property $pin slack_min], [get_property $pin slack_max])}]
    foreach candidate $pin_drivers {
      replace_cell $cell $candidate
      set score [expr {min([get_property $pin slack_min], [get_property $pin slack_max])}]
      if {$score > $best_score} {
        set best $candidate
        set best_score $score
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      lappend resized_drivers "[$driver getName] $original $best"
    }
  }
}
puts "partition pin drivers resized for hold: [llength $resized_drivers] $resized_drivers"
# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, yet the placer's repairs buffer its loads on
# each pass with cells sized for timing (515 buffers and inverters, 134 um2 in the finish
# partition of 3fac466). A level that sets rebuild_scan_enable has the tree behind the port
# buffer taken down here and built once more for the slew and capacitance limits alone. This is
# done on the routed database, so that the placement, the clock tree and the hold repair stay as
# they were. A load behind an odd number of inverters would need the complement, so it stops
# the run.
if {[info exists rebuild_scan_enable] && $rebuild_scan_enable} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set following 1
  while {$following} {
    set following 0
    foreach iterm [$scan_enable getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(input|port_buffer)\d} [[$iterm getInst] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
        set following 1
        break
      }
    }
  }
  set tree_cells {}
  set tree_loads {}
  set tree_nets [list [list $scan_enable 0]]
  for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    lassign [lindex $tree_nets $i] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(rebuffer|split|wire|load_slew)\d} [$inst getName]] || ![regexp {^(BUF|INV|CKINV)} $master]} {
        if {$inverted} {
          error "scan enable tree: [$inst getName] takes the complement of scan_en"
        }
        lappend tree_loads $iterm
        continue
      }
      lappend tree_cells $inst
      lappend tree_nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
    }
  }
  foreach iterm $tree_loads {
    if {[$iterm getNet] ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
  foreach inst $tree_cells {
    odb::dbInst_destroy $inst
  }
  foreach entry [lrange $tree_nets 1 end] {
    odb::dbNet_destroy [lindex $entry 0]
  }
  puts "scan enable tree: [llength $tree_cells] buffers and inverters taken down, [llength $tree_loads] loads"
  estimate_parasitics -placement
  repair_design_scan_free
}
if {[info exists merge_macro_ties] && $merge_macro_ties} {
  source flow/tie_merge.tcl
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement

save_stage eco
