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

# PINS
# West pins meet the east edge of u_bank1 and u_bank3; the result port leaves at the east edge.
set bank_pins [finish_bank_pins]
dict for {pin where} $bank_pins {
  place_edge_pin $pin {*}$where
}
place_edge_pin clk west M6 [snap $row_channel_y 0.064 0.016]
set single_pins [concat rst_n port_en scan_en [bits scan_in 16] [bits scan_out 16]]
set slots [edge_slots $ew_layers [expr {$row_channel_y - 4.5}] [expr {$row_channel_y + 4.5}] [llength $single_pins] [list $row_channel_y]]
foreach pin $single_pins slot $slots {
  lassign $slot y layer
  place_edge_pin $pin west $layer $y
}
dict for {pin where} [finish_result_pins] {
  place_edge_pin $pin {*}$where
}

# MACROS
# Each half's column is centred on its park lane and kept within its half.
lassign [core_box] core_left core_bottom core_right core_top
lassign [macro_size fakeregfile_64x64] width height
set files [macros_of fakeregfile_64x64]
set column_height [expr {4 * $height + 3 * $macro_gap}]
set half_line [expr {$finish_height / 2}]
foreach half {a b} names [list [lrange $files 0 3] [lrange $files 4 7]] {
  set lane {}
  dict for {pin where} $bank_pins {
    if {[string match "park_${half}_in*" $pin]} { lappend lane [lindex $where 2] }
  }
  set centre [expr {([tcl::mathfunc::min {*}$lane] + [tcl::mathfunc::max {*}$lane]) / 2}]
  set bottom [expr {$centre - $column_height / 2}]
  if {$half eq "a"} {
    set bottom [expr {max($bottom, $half_line + $macro_halo)}]
    set bottom [expr {min($bottom, $core_top - $column_height)}]
  } else {
    set bottom [expr {max($bottom, $core_bottom)}]
    set bottom [expr {min($bottom, $half_line - $macro_halo - $column_height)}]
  }
  set y [expr {ceil($bottom / 0.048 - 1e-9) * 0.048}]
  foreach name [lreverse $names] {
    place_macro -macro_name $name -location [list [snap [expr {$core_left + $west_channel}] 0.054] $y] -orientation R0 -exact
    set y [snap [expr {$y + $height + $macro_gap}] 0.048]
  }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/partition_pdn.tcl
pdngen

# SCAN FLOPS
source flow/scan_swap.tcl

save_stage floorplan
