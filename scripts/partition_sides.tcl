# PARTITION SIDES OF THE TOP'S OWN HOPS
# The top's flow budgets (bus plan, section Port budgets) time the paths through each partition pin
# of a hop between a partition and the top's own registers against 440 ps plus the partition's side
# at that pin. This script takes that side at every such port of the partition, at SS, from the
# partition's own routed database and its own constraints (a BUFx4 driving each input, 5 fF on
# each output), so that it follows the partition's layout alone. In the flat timing of both levels
# the side at a pin also moved with the top's load and slew at the partition's boundary cell: by up
# to 21 ps from one build of the top to the next.
#
# A port's side is that of its worst path. A receiving port's side runs from the later of the
# rising and falling arrival at the partition's first cell on the port's net to the path's end,
# with its setup time; a driving port's side from the launch clock at the path's start register to
# the later arrival at the output of the cell that drives the port. Only the path's end is read:
# the layout tool hands out the points of about a thousand paths a session, fewer than these ports.
# A port without a timed path is named.
source flow/common.tcl

set report_file $::env(CHECK_REPORT)
set corner SS
set ports {
  receiver {hit_w_in park_w_in fill_n_in reqcr_n_in}
  driver {req_n_own_out req_n_fwd_out hitcr_w_out rel_w_out}
}

load_kit $corner
read_db $build/final.odb
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

proc later_arrival {pins} {
  set latest ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival]} { error "no arrival at [get_full_name $pin]" }
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  return $latest
}

proc port_side {path_end port side} {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] != 1} { error "no single net on the port $name" }
  set direction [expr {$side eq "receiver" ? "input" : "output"}]
  set cells [get_pins -quiet -of_objects $net -filter "direction == $direction"]
  if {[llength $cells] == 0} { error "no $direction cell pin on the net of $name" }
  set arrival [later_arrival $cells]
  if {$side eq "receiver"} {
    return [expr {[get_property $path_end arrival] - $arrival + [$path_end margin] * 1e12}]
  }
  set start [get_property [get_property $path_end startpoint] instance]
  set clock_pin [get_pins -of_objects $start -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} { error "the start of the path through $name has no single clock pin" }
  set launch [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $launch]} { error "no clock arrival at [get_full_name $clock_pin]" }
  return [expr {$arrival - $launch}]
}

set report [open $report_file w]
puts $report "$level sides at $corner from $build/final.odb with $build/final.spef"
set failed 0
dict for {side names} $ports {
  foreach name $names {
    set matched [get_ports -quiet "${name}\[*\]"]
    if {[llength $matched] == 0} {
      puts $report "FAIL $corner $level, no ports match ${name}\[*\]"
      incr failed
      continue
    }
    foreach port $matched {
      set path_end [lindex [find_timing_paths -through $port -path_delay max -group_path_count 1] 0]
      # a path into the partition ends at a register, one out of it at the port's output delay
      if {$path_end eq "" || !([$path_end is_check] || [$path_end is_output_delay])} {
        puts $report "untimed $corner $level, no timed path through [get_full_name $port]"
        continue
      }
      if {[catch {port_side $path_end $port $side} time]} {
        puts $report "FAIL $corner $level, side not taken at [get_full_name $port]: $time"
        incr failed
        continue
      }
      puts $report [format "side %s %s, %s %.1f ps at %s" $corner $level $side $time [get_full_name $port]]
    }
  }
}
close $report
if {$failed} { exit 1 }
