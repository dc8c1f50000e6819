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

# MACROS
lassign [core_box] core_left core_bottom core_right core_top
set x $core_left
set x [expr {$x + $west_channel}]
lassign [macro_size fakeram7_64x256] width height
set y $core_top
foreach name [macros_of fakeram7_64x256] {
  set y [snap_down [expr {$y - $height}] 0.048]
  place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation R0 -exact
  set y [expr {$y - $macro_gap}]
}
set x [expr {$x + $width + $macro_channel}]

set column_width 0.0
set y $core_top
foreach master {fakeram7_256x34 fakeram7_64x28} {
  lassign [macro_size $master] width height
  foreach name [macros_of $master] {
    set y [snap_down [expr {$y - $height}] 0.048]
    place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation R0 -exact
    set y [expr {$y - $macro_gap}]
  }
  set column_width [expr {max($column_width, $width)}]
}
set x [expr {$x + $column_width + $macro_channel}]

lassign [macro_size fakeram_256x128] width height
foreach name [macros_of fakeram_256x128] {
  set y [snap_down [expr {$core_top - $height}] 0.048]
  place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation R0 -exact
  set x [expr {$x + $width + $macro_channel}]
}

# PINS
place_edge_pin clk west M6 [snap $bank_clock_y 0.064 0.016]
dict for {pin where} [bank_pin_plan] {
  place_edge_pin $pin {*}$where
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
