# Holds a placed level to its floorplan and scan targets. Reads FLOW_LEVEL and CHECK_DB (a
# database or DEF); prints one line per finding and exits 1 if any target is missed.
source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

load_kit SS
set design $::env(CHECK_DB)
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {rect} {
  global dbu
  list [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]
}

set die [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# UTILIZATION
# Cells, taps and macros over the core, within three points of the level's target.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area_um2]
if {[info exists target_utilization] && abs($utilization - $target_utilization) > 3.0} {
  fail [format "utilization %.1f%% is more than 3 points from the target of %.1f%%" $utilization $target_utilization]
}

# MACROS AND KEEP-OUTS
# Every macro and partition is R0 and inside the core. A kit macro's pin edge (west, M4) faces a
# channel of logic at least 6 um wide, and no standard cell lies within the halo of any macro.
if {[info exists macro_halo]} { set halo $macro_halo } else { set halo $partition_halo }
set boxes {}
foreach macro $macros {
  set name [$macro getName]
  set box [microns [$macro getBBox]]
  lappend boxes $box
  if {[$macro getOrient] ne "R0"} {
    fail "macro $name is [$macro getOrient], the floorplan places every macro R0"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 - 1e-6 || $y0 < $die_y0 - 1e-6 || $x1 > $die_x1 + 1e-6 || $y1 > $die_y1 + 1e-6} {
    fail "macro $name lies outside the die"
  }
}
foreach macro $macros box $boxes {
  if {[[$macro getMaster] getName] ni $macro_cells} continue
  lassign $box x0 y0 x1 y1
  set room [expr {$x0 - $core_x0}]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box || $oy1 <= $y0 || $oy0 >= $y1 || $ox1 > $x0 + 1e-6} continue
    set room [expr {min($room, $x0 - $ox1)}]
  }
  if {$room < 6.0} {
    fail [format "macro %s has %.1f um of logic at its pin edge, less than 6 um" [$macro getName] $room]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 - $halo + 1e-6 && $x0 < $bx1 + $halo - 1e-6 && $y1 > $by0 - $halo + 1e-6 && $y0 < $by1 + $halo - 1e-6} {
      if {[incr intruders] <= 5} { fail "cell [$inst getName] lies within $halo um of a macro" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie within the macro keep-outs" }

# PINS
# Each pin lies on the side and layer that the plan gives, W/E pins on M4 or M6 and N/S pins on
# M5 (or M7 at the top); planned positions hold to 5 nm, so abutting copies line up.
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [microns $shape] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set gaps [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  dict set pins $name [list $side [[$shape getTechLayer] getName] [expr {$side in {west east} ? $y : $x}]]
}

switch $level {
  hau_bank {
    set plan [bank_pin_plan]
    dict set plan clk [list west M6 [snap $bank_clock_y 0.064 0.016]]
  }
  hau_finish {
    set plan [dict merge [finish_bank_pins] [finish_result_pins]]
    foreach pin [concat clk rst_n port_en scan_en [bits scan_in 16] [bits scan_out 16]] {
      dict set plan $pin [list west {} {}]
    }
  }
  hau_top {
    set plan {}
    dict for {pin where} [finish_result_pins] { dict set plan $pin [list east [lindex $where 1] [lindex $where 2]] }
    dict for {pin where} $pins {
      set side [switch -glob $pin {
        clk { list south }
        intake* - rst_n - scan_en { list west }
        fill_* - req_* { list north }
        res_* { list east }
        scan_* {
          dict get {"" west u_bank0 west u_bank2 west u_bank1 north u_bank3 south u_finish south} [port_partition $pin]
        }
        default { list unknown }
      }]
      if {![dict exists $plan $pin]} { dict set plan $pin [list $side {} {}] }
    }
  }
}
set misplaced 0
dict for {pin where} $pins {
  lassign $where side layer position
  if {![dict exists $plan $pin]} {
    fail "pin $pin is not in the pin plan"
    continue
  }
  lassign [dict get $plan $pin] planned_side planned_layer planned_position
  set allowed [expr {$side in {west east} ? {M4 M6} : ($level eq "hau_top" ? {M5 M7} : {M5})}]
  if {$side ne $planned_side || $layer ni $allowed || ($planned_layer ne "" && $layer ne $planned_layer)
      || ($planned_position ne "" && abs($position - $planned_position) > 0.005)} {
    if {[incr misplaced] <= 5} { fail "pin $pin is on the $side side on $layer at $position, the plan says $planned_side $planned_layer $planned_position" }
  }
}
if {$misplaced > 5} { fail "[expr {$misplaced - 5}] more pins are off the plan" }

# ROUTING LAYERS
# The database holds the level's signal layers (M2-M6 in a partition, M2-M7 at the top), supply
# wires stay on the grid's layers, and the partitions' supply pins are on M6.
set tech [ord::get_db_tech]
set top_signal_layer [expr {$level eq "hau_top" ? "M7" : "M6"}]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$highest ne $top_signal_layer || $lowest ne "M2"} {
  fail "signal layers are $lowest-$highest, the level routes M2-$top_signal_layer"
}
set grid_layers [expr {$level eq "hau_top" ? {M1 M2 M5 M6 M7 M8 M9} : {M1 M2 M5 M6}}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      set length [expr {max([$wire getDX], [$wire getDY]) / $dbu}]
      # landing pads of stacked vias are short; a strap on another layer is not
      if {$layer ni $grid_layers && $length > 1.0} {
        fail "supply net [$net getName] has a wire on $layer"
        break
      }
    }
  }
}
if {$level ne "hau_top"} {
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} { fail "no $supply pin"; continue }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M6"} { fail "$supply pin on [[$shape getTechLayer] getName], not M6" }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI and QN, buffers and inverters
# between them allowed; every scan flop is on one chain, and no chain holds over 2,000 flops.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [list net [$out getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
foreach index [own_scan_chains] {
  set start [$block findBTerm "scan_in\[$index\]"]
  set net [$start getNet]
  set length 0
  set ended ""
  set visited {}
  while {$net ne "NULL" && $ended eq "" && $length <= $scan_flops} {
    set next "NULL"
    set frontier [list $net]
    while {[llength $frontier] && $next eq "NULL" && $ended eq ""} {
      set frontier [lassign $frontier current]
      foreach stage [next_stage $current] {
        lassign $stage kind object
        if {$kind eq "flop" && ![dict exists $visited [$object getName]]} {
          dict set visited [$object getName] 1
          incr length
          set next [[$object findITerm QN] getNet]
          break
        } elseif {$kind eq "net"} {
          lappend frontier $object
        } elseif {$kind eq "port" && $object eq "scan_out\[$index\]"} {
          set ended $object
        }
      }
    }
    set net $next
  }
  incr chained $length
  if {$ended eq ""} { fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] (after $length flops)" }
  if {$length > 2000} { fail "chain $index holds $length flops, over 2,000" }
  puts "chain $index: $length flops"
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on the chains" }
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN|^DFFHQx} [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops are not scan flops" }

# SCAN ENABLE
# scan_en reaches the scan flops through a buffer tree, not straight from the pin.
set enable_net [[$block findBTerm scan_en] getNet]
set direct_loads [expr {$enable_net eq "NULL" ? 0 : [llength [$enable_net getITerms]]}]
if {$direct_loads > 64} { fail "scan_en drives $direct_loads pins without a buffer tree" }

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
