# BANK OUTLINE AND PIN PLAN
# All four banks are one layout, and the finish partition and the top line up with its pins, so
# the plan is computed here once. Positions are in the bank's own coordinates.
set bank_width 201.0
set bank_height 158.4
set pin_margin 1.5                     ;# no pin closer than this to a corner
set bank_clock_y 78.0                  ;# clk at the middle of the west edge

# horizontal layers for W/E pins, vertical for N/S: {layer pitch offset}
set ew_layers {{M4 0.048 0.012} {M6 0.064 0.016}}
set ns_layer {M5 0.048 0.012}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# W/E rows from south to north: {west_pin east_pin}, either may be empty.
# A feedthrough has both ends in one row, so the copies of the bank line up across a channel.
proc bank_ew_rows {} {
  set rows {}
  foreach west [bits park_w_in 248] east [bits park_e_out 248] {
    lappend rows [list $west $east]
  }
  foreach west [bits hit_w_in 103] east [bits hit_e_out 103] {
    lappend rows [list $west $east]
  }
  lappend rows [list {hitcr_w_out[0]} hitcr_e_in]
  lappend rows [list rescr_w_out {rescr_e_in[0]}]
  lappend rows [list {hitcr_w_out[1]} {rescr_e_in[1]}]
  foreach west [bits rel_w_out 8] east [bits rel_e_in 8] {
    lappend rows [list $west $east]
  }
  set west_only [concat rst_n [bits bank_id 2] scan_en [bits scan_in 16] [bits scan_out 16]]
  set index 0
  foreach west [bits res_w_in 264] own [bits res_e_own_out 264] forward [bits res_e_fwd_out 264] {
    lappend rows [list $west $own]
    lappend rows [list [lindex $west_only $index] $forward]
    incr index
  }
  return $rows
}

# N/S columns from west to east: {north_pin south_pin}.
proc bank_ns_columns {} {
  set fill_north [bits fill_n_in 518]
  set fill_south [bits fill_s_out 518]
  set columns {}
  foreach north [lrange $fill_north 0 258] south [lrange $fill_south 0 258] {
    lappend columns [list $north $south]
  }
  foreach north [bits req_n_own_out 49] south [bits req_s_in 49] forward [bits req_n_fwd_out 49] {
    lappend columns [list $north $south]
    lappend columns [list $forward {}]
  }
  lappend columns [list {reqcr_n_in[0]} reqcr_s_out]
  lappend columns [list {reqcr_n_in[1]} {}]
  foreach north [lrange $fill_north 259 end] south [lrange $fill_south 259 end] {
    lappend columns [list $north $south]
  }
  return $columns
}

# Track positions for count rows between low and high, alternating over the layers, each layer
# at a whole number of its tracks apart; positions within keep_out of any value in avoid are skipped.
proc edge_slots {layers low high count {avoid {}} {keep_out 0.5}} {
  set per_layer [expr {int(ceil(double($count) / [llength $layers])) + [llength $avoid] * 12}]
  set slots {}
  foreach entry $layers {
    lassign $entry layer pitch offset
    set stride [expr {max(1, int(floor(($high - $low) / $pitch / $per_layer)))}]
    set step [expr {$stride * $pitch}]
    set position [snap_down [expr {$low + $pitch}] $pitch $offset]
    while {$position <= $high} {
      set free 1
      foreach point $avoid {
        if {abs($position - $point) < $keep_out} { set free 0 }
      }
      if {$free} { lappend slots [list [format %.3f $position] $layer] }
      set position [expr {$position + $step}]
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < $count} {
    error "edge_slots: $count rows need more than the [llength $slots] places between $low and $high"
  }
  # spread the rows over all places
  set chosen {}
  set total [llength $slots]
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {int($i * double($total) / $count)}]]
  }
  return $chosen
}

# {pin {side layer position}} of every bank pin but the clock.
proc bank_pin_plan {} {
  global bank_width bank_height pin_margin bank_clock_y ew_layers ns_layer
  set plan {}
  set rows [bank_ew_rows]
  set slots [edge_slots $ew_layers $pin_margin [expr {$bank_height - $pin_margin}] [llength $rows] [list $bank_clock_y]]
  foreach row $rows slot $slots {
    lassign $row west east
    lassign $slot y layer
    if {$west ne ""} { dict set plan $west [list west $layer $y] }
    if {$east ne ""} { dict set plan $east [list east $layer $y] }
  }
  set columns [bank_ns_columns]
  set slots [edge_slots [list $ns_layer] $pin_margin [expr {$bank_width - $pin_margin}] [llength $columns]]
  foreach column $columns slot $slots {
    lassign $column north south
    lassign $slot x layer
    if {$north ne ""} { dict set plan $north [list north $layer $x] }
    if {$south ne ""} { dict set plan $south [list south $layer $x] }
  }
  return $plan
}

# Places one pin on an edge of the current block.
proc place_edge_pin {pin side layer position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  switch $side {
    west  { set location [list 0 $position] }
    east  { set location [list $width $position] }
    south { set location [list $position 0] }
    north { set location [list $position $height] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
}

# TOP OUTLINE
# Partition origins lie on 0.192 um, a whole number of M4, M5, M6 and M7 tracks, so the pins of
# abutting partitions meet the same tracks across each channel.
# The first placement of the full RTL gave the finish partition 15,750 um2 of cells and register
# files, and the deeper result FIFOs and the reworked multiplier brought it to about 17,800; at
# its 64% target (within three points) that needs 81.2 um of width. The outline grew to
# 531.232 x 354.155 um to stay 1.5:1, and the banks to 158.4 um in height.
set top_width 531.232
set top_height 354.155
set partition_origins {
  u_bank0  {24.0 170.304}
  u_bank1  {235.008 170.304}
  u_bank2  {24.0 1.92}
  u_bank3  {235.008 1.92}
  u_finish {446.016 0.0}
}
set finish_width 81.216
set finish_height 353.97                ;# 1,311 rows, so it fits the top core

# Finish pins that meet the east edge of u_bank1 (north row) and u_bank3 (south row).
proc finish_bank_pins {} {
  global partition_origins
  set plan [bank_pin_plan]
  set pins {}
  foreach {bank park forward own low_credit high_credit} {
    u_bank1 park_a_in bres0_in bres1_in {rescr_out[1]} {rescr_out[0]}
    u_bank3 park_b_in bres2_in bres3_in {rescr_out[3]} {rescr_out[2]}
  } {
    set origin_y [lindex [dict get $partition_origins $bank] 1]
    set names [dict create {rescr_e_in[0]} $low_credit {rescr_e_in[1]} $high_credit]
    for {set i 0} {$i < 248} {incr i} { dict set names "park_e_out\[$i\]" "$park\[$i\]" }
    for {set i 0} {$i < 264} {incr i} {
      dict set names "res_e_fwd_out\[$i\]" "$forward\[$i\]"
      dict set names "res_e_own_out\[$i\]" "$own\[$i\]"
    }
    if {$bank eq "u_bank1"} {
      for {set i 0} {$i < 8} {incr i} { dict set names "rel_e_in\[$i\]" "rel_out\[$i\]" }
    }
    dict for {bank_pin finish_pin} $names {
      lassign [dict get $plan $bank_pin] side layer y
      dict set pins $finish_pin [list west $layer [format %.3f [expr {$y + $origin_y}]]]
    }
  }
  return $pins
}

# Result port on the east edge of the finish partition; the top's result pins sit at the same y.
# The port takes a band of 96 um at the middle of the edge, with res_ready and res_valid at its
# centre. res_ready selects the load of all 336 port registers: with the port spread over the
# whole edge it took 209 ps at SS from the pin to the farthest register (layout of df55a1a).
set result_band 96.0
proc finish_result_pins {} {
  global ew_layers finish_height result_band
  set data [bits res_data 336]
  set names [concat [lrange $data 0 167] res_valid res_ready [lrange $data 168 end]]
  set low [expr {($finish_height - $result_band) / 2}]
  set slots [edge_slots $ew_layers $low [expr {$low + $result_band}] [llength $names]]
  set pins {}
  foreach pin $names slot $slots {
    lassign $slot y layer
    dict set pins $pin [list east $layer $y]
  }
  return $pins
}
