# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
set flavours {LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

set build $::env(FLOW_BUILD)
# Options of the layout tool's own for hold repair, set with the tool's other settings.
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : {}}]
set level $::env(FLOW_LEVEL)
set_thread_count $::env(FLOW_THREADS)

# Liberty of one corner (SS, TT or FF): standard cells of every flavour, then macros and partitions.
proc corner_libs {corner} {
  global kit_lib flavours macro_cells
  set libs {}
  foreach flavour $flavours {
    lappend libs $kit_lib/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $kit_lib/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_lib/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $kit_lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    lappend libs $kit_lib/$macro.lib
  }
  foreach partition $::env(FLOW_PARTITIONS) {
    lappend libs build/$partition/abstract/${partition}_$corner.lib
  }
  return $libs
}

proc load_lefs {} {
  global tech_lef cell_lefs platform macro_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
  }
  foreach partition $::env(FLOW_PARTITIONS) {
    read_lef build/$partition/abstract/$partition.lef
  }
}

proc load_kit {corner} {
  load_lefs
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# Setup at SS and hold at FF in one session, for the stages from the clock tree on.
proc load_kit_corners {} {
  load_lefs
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_constraints {} {
  global platform level dont_use_cells
  read_sdc constraints/${level}_func.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  keep_gate_enables
}

# The RTL's clock gate enables come from registers alone, since a gate is clocked up to 170 ps
# ahead of its registers. Repair may not rebuild the net at a gate's enable: in the finish
# partition it once folded res_ready into the result port's gate and missed by 94 ps.
proc keep_gate_enables {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm ENA] getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 1
      }
    }
  }
}

# FLOW BUDGETS OF THE TOP'S OWN HOPS
# The top times a hop between its own registers and a partition over the whole path, through the
# partition's timing view, while the bus plan (section Port budgets) gives the top's side of such a
# hop 430 ps alone. A level that sets flow_budgets, pairs of a partition pin and a time in ps, times
# the paths through each pin against its time in place of the period, so that they keep the slack
# that the partition's side at the pin leaves to the top's share. Pins of equal time share one
# exception. Only the layout's repairs see these: the committed constraints, which the views and
# the sign-off read, are unchanged.
proc apply_flow_budgets {} {
  global flow_budgets
  if {![info exists flow_budgets]} return
  set by_time [dict create]
  set count 0
  foreach {pattern time} $flow_budgets {
    set pins [get_pins $pattern]
    if {![llength $pins]} {
      error "flow_budgets: no pins match $pattern"
    }
    dict lappend by_time $time {*}$pins
    incr count [llength $pins]
  }
  dict for {time pins} $by_time {
    set_max_delay $time -through $pins
  }
  set times [lsort -integer [dict keys $by_time]]
  puts "flow budgets: $count pins, [dict size $by_time] times from [lindex $times 0] to [lindex $times end] ps"
}

# HOLD AT WIDE INPUT STEMS
# Hold repair pads every end of a wide input on its own: fill_valid took 440 delay cells before the
# enables of the fill registers (31 um2 in the top of 8614351). A port of hold_stem_ports whose ends
# miss the hold margin gets one delay cell after its port buffer instead, the largest that keeps
# its setup slack above the margin or else the smallest, and the repairs then mend what is left.
proc pad_input_stems {} {
  global hold_stem_ports hold_cells hold_margin setup_margin
  if {![info exists hold_stem_ports]} return
  set block [ord::get_db_block]
  set cells [lsort -decreasing -dictionary $hold_cells]
  set padded {}
  unset_dont_use $hold_cells
  foreach name $hold_stem_ports {
    set net [[$block findBTerm $name] getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq {}} continue
    set stem [get_pins [$buffer getName]/Y]
    set hold [get_property $stem slack_min]
    if {$hold >= $hold_margin} continue
    set added {}
    foreach cell $cells {
      if {$added eq {}} {
        set added [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $stem] \
          -buffer_name hold_stem -net_name hold_stem]
      } else {
        replace_cell $added $cell
      }
      if {[get_property $stem slack_max] >= $setup_margin + 5} break
    }
    if {[get_property $stem slack_max] < $setup_margin + 5} {
      puts "hold stem: $name keeps [get_property $added ref_name] under the setup margin, for the setup repair"
    }
    lappend padded "$name [get_property $added ref_name]"
  }
  set_dont_use $hold_cells
  puts "hold at input stems: $padded"
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc snap {value pitch {offset 0}} {
  expr {round(($value - $offset) / $pitch) * $pitch + $offset}
}

proc snap_down {value pitch {offset 0}} {
  expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}
}

# Instances of one macro master, in name order.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

# Placed setup timing at the slow corner, with the SDC's derates and uncertainty.
proc report_placed_timing {name} {
  global build
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $build/$name.wns.txt
  report_tns -digits 1 >> $build/$name.wns.txt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/$name.endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/$name.paths.txt
  report_design_area > $build/$name.area.txt
}

# Core box {x0 y0 x1 y1} in microns, as the rows made it.
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }
}

# Partition instance behind a port, or "" for the level's own logic. An output is followed back
# to its driver, an input forward to its loads, through buffers and inverters only.
proc port_partition {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] in {hau_bank hau_finish}} {
          return [$inst getName]
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
        foreach other [$inst getITerms] {
          if {($output ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Scan chains whose ports the level's own flops are stitched between.
proc own_scan_chains {} {
  set chains {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [port_partition [$bterm getName]] eq ""} {
      lappend chains $index
    }
  }
  lsort -integer $chains
}

# Timing of a stage at both corners, on the parasitics named (placement, global_routing or
# extracted, which the caller has read).
proc report_stage_timing {name parasitics} {
  global build
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_worst_slack -max -digits 1 > $build/$name.wns.txt
  report_tns -digits 1 >> $build/$name.wns.txt
  report_worst_slack -min -digits 1 >> $build/$name.wns.txt
  report_clock_latency -include_internal_latency -digits 1 > $build/$name.clock.txt
  report_clock_skew -digits 1 >> $build/$name.clock.txt
  report_clock_skew -hold -digits 1 >> $build/$name.clock.txt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/$name.endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $build/$name.endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/$name.paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/$name.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$name.electrical.txt
  report_design_area > $build/$name.area.txt
}

# Whether a clock net is reached from the clock port through buffers and inverters alone, so
# that no clock gate lies on its way.
proc ungated_clock_net {net} {
  global ungated_cache
  set name [$net getName]
  if {[info exists ungated_cache($name)]} {
    return $ungated_cache($name)
  }
  set ungated 0
  if {[llength [$net getBTerms]]} {
    set ungated 1
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set ungated [ungated_clock_net [$pin getNet]]
        }
      }
    }
  }
  set ungated_cache($name) $ungated
}

# Register clock pins on the ungated part of the tree, driven by one of its buffers: {x y net},
# in database units.
proc register_leaves {} {
  global leaf_cache
  if {[info exists leaf_cache]} {
    return $leaf_cache
  }
  set leaf_cache {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || ![ungated_clock_net $net]} continue
    lassign [$inst getLocation] x y
    lappend leaf_cache [list $x $y $net]
  }
  return $leaf_cache
}

# Hangs a macro clock pin on the register tree: a copy of the nearest leaf buffer, fed by that
# buffer's own input, drives the pin alone, so the macro is clocked with the registers.
proc hang_on_register_tree {iterm} {
  set block [ord::get_db_block]
  set leaf [[[nearest_register_leaf $iterm] getFirstOutput] getInst]
  foreach pin [$leaf getITerms] {
    if {[$pin isInputSignal]} {
      set input $pin
    }
  }
  set macro [$iterm getInst]
  set name "[$macro getName]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_buffer]
  set box [$iterm getBBox]
  $buffer setLocation [expr {[$box xMin] - [[$leaf getMaster] getWidth] - 3000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect [$input getNet]
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
}

# The register leaf net nearest to a pin.
proc nearest_register_leaf {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [register_leaves] {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}
