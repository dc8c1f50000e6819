source scripts/flat_design.tcl
set_propagated_clock [all_clocks]

set insertion_limit 650.0
set skew_limit 120.0

# SINKS
# Register clock pins without the clock gates, which are no sinks of the tree, and both clock
# pins of every register file, of which the register list holds only one.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# GATES
# The clock gate nearest to a pin, through tree buffers and inverters, or "" if the pin is
# clocked straight from the port; nets already followed are remembered.
proc gate_above {pin} {
  global gate_of_net
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "" }
  set key [get_full_name $net]
  if {[info exists gate_of_net($key)]} { return $gate_of_net($key) }
  set gate ""
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_property $driver instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      set gate [get_full_name $inst]
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
      set gate [gate_above [get_pins -of_objects $inst -filter "direction == input"]]
    }
  }
  set gate_of_net($key) $gate
  return $gate
}

# A gate serves the registers of the module that holds its wrapper, so its scope is its name
# without the wrapper, the cell and any generate blocks around them (u_finish/u_pipe. for
# u_finish/u_pipe.stage_gate[3].u_gate.u_icg).
proc gate_scope {gate} {
  regsub {[^./]+\.[^./]+$} $gate "" scope
  while {[regsub {[^./]+\[\d+\]\.$} $scope "" scope]} {}
  return $scope
}

# ARRIVALS
# Insertion is the latest late arrival. The spread of the mid arrivals (early and late averaged)
# shows the balance of the tree alone, level by level.
set latest -1e9
set earliest 1e9
foreach group {top partitions all} {
  set high($group) -1e9
  set low($group) 1e9
}

# A sink must be gated, if at all, by a gate whose scope holds it. A sink without an arrival
# behind such a gate belongs to a station that the top ties off, so it is counted but not timed.
set gated {}
set unclocked {}
set foreign {}
dict for {name pin} $sinks {
  set gate [gate_above $pin]
  if {$gate ne "" && [string first [gate_scope $gate] $name] != 0} {
    lappend foreign "$name (gate $gate)"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e9} {
    if {$gate ne ""} { lappend gated $name } else { lappend unclocked $name }
    continue
  }
  if {$late > $latest} { set latest $late; set latest_pin $name }
  if {$early < $earliest} { set earliest $early; set earliest_pin $name }
  set mid [expr {($late + $early) / 2.0}]
  set group [expr {[regexp {^u_(bank\d|finish)/} $name] ? "partitions" : "top"}]
  foreach key [list $group all] {
    set high($key) [expr {max($high($key), $mid)}]
    set low($key) [expr {min($low($key), $mid)}]
  }
}

# SKEW
# The largest skew between registers joined by a path, with common path credit, less the
# constraints' uncertainty, which is no part of the tree.
proc path_skew {side} {
  with_output_to_variable report { report_clock_skew -$side -digits 3 }
  set skew 0.0
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value]} {
      set skew [expr {$skew + $value}]
    }
  }
  return $skew
}
# The skew is judged between the sinks above. A clock gate's enable check pairs a register with
# the gate's own clock pin, a node high in the tree, so that figure is printed but not judged:
# static timing checks the enables themselves.
set gate_setup_skew [path_skew setup]
set gate_hold_skew [path_skew hold]
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
set setup_skew [path_skew setup]
set hold_skew [path_skew hold]
set skew [expr {max(abs($setup_skew), abs($hold_skew))}]

# REPORT
set failed 0
set file [open $::env(CHECK_REPORT) w]
puts $file [join $sources \n]
puts $file [format "%s sinks: %d register and macro clock pins, %d behind clock gates held off by the top" $corner [dict size $sinks] [llength $gated]]
if {[llength $foreign]} {
  puts $file [format "FAIL %s %d sinks clocked through a gate of another module, such as %s" $corner [llength $foreign] [lindex $foreign 0]]
  set pairs {}
  foreach entry $foreign {
    regexp {^([^/]*/)?([^.]*).* \(gate (\S+)\)$} $entry -> partition unit gate
    dict incr pairs "[regsub {\d} $partition {*}]$unit under [regsub {^u_bank\d} $gate {u_bank*}]"
  }
  dict for {pair count} $pairs {
    puts $file "  $count $pair"
  }
  incr failed
}
if {[llength $unclocked]} {
  puts $file [format "FAIL %s %d sinks without a clock, such as %s" $corner [llength $unclocked] [lindex $unclocked 0]]
  incr failed
}
if {!$clock_tree_built} {
  puts $file "FAIL $corner clock tree: not built at every level, so the arrivals below are of unbuffered nets"
  incr failed
}
set verdict [expr {$latest > $insertion_limit ? "FAIL" : "pass"}]
if {$latest > $insertion_limit} { incr failed }
puts $file [format "%s %s insertion %.1f ps (limit %.0f) at %s" $verdict $corner $latest $insertion_limit $latest_pin]
set verdict [expr {$skew > $skew_limit ? "FAIL" : "pass"}]
if {$skew > $skew_limit} { incr failed }
puts $file [format "%s %s skew %.1f ps (limit %.0f), setup side %.1f, hold side %.1f" $verdict $corner $skew $skew_limit $setup_skew $hold_skew]
puts $file [format "%s skew with the clock gates' enable checks %.1f ps, setup side %.1f, hold side %.1f (not judged)" $corner [expr {max(abs($gate_setup_skew), abs($gate_hold_skew))}] $gate_setup_skew $gate_hold_skew]
puts $file [format "%s earliest early arrival %.1f ps at %s" $corner $earliest $earliest_pin]
foreach group {top partitions all} {
  puts $file [format "%s mid arrivals, %s: %.1f to %.1f ps, spread %.1f" $corner $group $low($group) $high($group) [expr {$high($group) - $low($group)}]]
}
close $file
puts [exec cat $::env(CHECK_REPORT)]
if {$failed} { exit 1 }
