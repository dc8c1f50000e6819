source flow/common.tcl

set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set partition_instances {
  u_bank0 hau_bank
  u_bank1 hau_bank
  u_bank2 hau_bank
  u_bank3 hau_bank
  u_finish hau_finish
}

# LIBRARIES
# Standard cells and kit macros only: the partitions come in as netlists, not as abstracts.
set ::env(FLOW_PARTITIONS) {}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# NETLISTS
foreach name {hau_bank hau_finish hau_top} {
  read_verilog $views/$name.v
}
link_design hau_top

# CONSTRAINTS
# A tree is timed as built only when every level has one; before that the clock is ideal.
set sources {}
set trees 0
foreach name {hau_bank hau_finish hau_top} {
  set file [open $views/$name.source]
  set text [read -nonewline $file]
  close $file
  lappend sources $text
  if {[string match "*clock tree: built*" $text]} { incr trees }
}
set clock_tree_built [expr {$trees == 3}]
read_sdc constraints/hau_top_$mode.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The kit's memories have a typical view only, so their arcs carry 10% as at their own level.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# PARASITICS
read_spef $views/hau_top.spef
foreach {instance partition} $partition_instances {
  read_spef -path $instance $views/$partition.spef
}

# PORT REFERENCE
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# timing with the partitions' views and in the integration notes. The constraints are read again
# with the top's register nearest that mean as the reference.
if {$clock_tree_built} {
  set top_arrivals {}
  dict for {sink_corner pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      if {![regexp {^(u_bank[0-9]|u_finish)/} [get_full_name $pin]]} {
        dict set top_arrivals $pin $time
      }
    }
  }
  set top_mean [::clock_arrival::mean $top_arrivals]
  set port_reference {}
  set nearest inf
  dict for {pin time} $top_arrivals {
    if {abs($time - $top_mean) < $nearest} {
      set nearest [expr {abs($time - $top_mean)}]
      set port_reference [get_full_name $pin]
    }
  }
  read_sdc constraints/hau_top_$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late 1.10 -cell_delay $memory_cells
  set reference_text [format "port reference: %s, the top's registers' mean %.1f ps" $port_reference $top_mean]
}

