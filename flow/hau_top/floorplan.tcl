source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# DESIGN
load_kit SS
read_verilog $::env(FLOW_NETLIST)
link_design $level
load_constraints

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
dict for {name origin} $partition_origins {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# PINS
# Intake lanes bit by bit in the middle of the west edge, between the two bank rows; reset and
# the scan ports of the west banks below and above them, with the top's own chains split by the
# band of flops that each one stitches. The scan ports of
# u_bank1, u_bank3 and u_finish leave at the mouths of the channels that reach their pins,
# because the top has no horizontal layer over a partition. Fill and request pins lie over the
# middle channel on the north edge; the result pins continue the finish partition's own across
# the east strip.
place_edge_pin clk south M5 [snap $clock_x 0.048 0.012]
set chain_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    dict lappend chain_pins [port_partition $name] $name
  }
}
# scan_in and scan_out of each chain side by side, the chains in index order
proc chain_ports {owner {part all}} {
  global chain_pins
  if {![dict exists $chain_pins $owner]} { return {} }
  set pins [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} $a -> first
    regexp {\[(\d+)\]} $b -> second
    expr {$first != $second ? $first - $second : [string compare $a $b]}
  }}} [dict get $chain_pins $owner]]
  set half [expr {[llength $pins] / 4 * 2}]
  switch $part {
    low { lrange $pins 0 [expr {$half - 1}] }
    high { lrange $pins $half end }
    default { set pins }
  }
}
set intake_pins {}
foreach lane0 [bits intake0_data 336] lane1 [bits intake1_data 336] {
  lappend intake_pins $lane0 $lane1
}
set middle [expr {[llength $intake_pins] / 2}]
set intake_pins [linsert $intake_pins $middle intake0_valid intake1_valid intake0_ready intake1_ready]
foreach {pins low high} [list \
  [concat rst_n scan_en [chain_ports u_bank2] [chain_ports {} low]] $pin_margin [expr {$intake_centre - $intake_span / 2 - 2.0}] \
  $intake_pins [expr {$intake_centre - $intake_span / 2}] [expr {$intake_centre + $intake_span / 2}] \
  [concat [chain_ports {} high] [chain_ports u_bank0]] [expr {$intake_centre + $intake_span / 2 + 2.0}] [expr {$top_height - $pin_margin}]] {
  set slots [edge_slots $ew_layers $low $high [llength $pins]]
  foreach pin $pins slot $slots {
    lassign $slot y layer
    place_edge_pin $pin west $layer $y
  }
}

set north_pins [concat fill_valid [bits fill_id 5] fill_credit req_valid req_ready [bits req_data 48] [bits fill_data 512]]
set low [expr {$north_pins_centre - $north_pins_span / 2}]
set high [expr {$north_pins_centre + $north_pins_span / 2}]
set slots [edge_slots [list $ns_layer] $low $high [llength $north_pins]]
foreach pin $north_pins slot $slots {
  lassign $slot x layer
  place_edge_pin $pin north $layer $x
}

foreach {side low high owner} {
  north 262.0 272.0 u_bank1
  south 226.0 234.0 u_bank3
  south 437.0 445.0 u_finish
} {
  set pins [chain_ports $owner]
  set slots [edge_slots [list $ns_layer] $low $high [llength $pins]]
  foreach pin $pins slot $slots {
    lassign $slot x layer
    place_edge_pin $pin $side $layer $x
  }
}

dict for {pin where} [finish_result_pins] {
  lassign $where side layer y
  place_edge_pin $pin east $layer $y
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# POWER GRID
source flow/$level/pdn.tcl
pdngen

# SCAN FLOPS
source flow/scan_swap.tcl

save_stage floorplan
