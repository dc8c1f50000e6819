source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

load_kit SS
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set hold_limit 7.0                     ;# percent of cell area
set slvt_limit 35.0                    ;# percent of cells
set utilization_targets {hau_bank 62.0 hau_finish 64.0}
set utilization_band 1.0               ;# points either side of the target

# COUNTS
# Fill and decap cells are left out. Taps count in utilization, as in the floorplan, but not
# among the cells. Hold buffers are the repair's own (instance names from "hold") and any delay
# cell (HB).
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# REPORT
set failed 0
set file [open $::env(CHECK_REPORT) w]
puts $file "$level database: $::env(CHECK_DB)"
set verdict [expr {$hold_share < $hold_limit ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failed }
puts $file [format "%s %s hold buffers %.2f%% of cell area (%d cells, %.1f of %.1f um2; limit under %.0f%%)" \
  $verdict $level $hold_share $hold_cells $hold_area $cell_area $hold_limit]
set verdict [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failed }
puts $file [format "%s %s SLVT %.1f%% of cells (%d of %d; limit %.0f%%)" $verdict $level $slvt_share $slvt $cells $slvt_limit]
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  set verdict [expr {abs($utilization - $target) <= $utilization_band ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts $file [format "%s %s utilization %.1f%% (target %.0f%% within %.0f point)" $verdict $level $utilization $target $utilization_band]
} else {
  puts $file [format "pass %s utilization %.1f%% (no target)" $level $utilization]
}
close $file
puts [exec cat $::env(CHECK_REPORT)]
if {$failed} { exit 1 }
