# Deliberate test fault for the floorplan check: a copy of the placed bank with one SRAM turned
# MY, one pin moved to the wrong edge, one scan chain cut and signal routing opened up to M8.
source flow/common.tcl
source flow/pins.tcl
load_kit SS
read_db $build/place.odb
set block [ord::get_db_block]

set macro [$block findInst [lindex [macros_of fakeram_256x128] 0]]
$macro setPlacementStatus PLACED
$macro setOrient MY

place_pin -pin_name {hit_w_in[0]} -layer M5 -location [list 100.008 $bank_height] -force_to_die_boundary

[$block findBTerm {scan_out[3]}] disconnect

$block setMaxRoutingLayer 8

write_db $build/fault.odb
