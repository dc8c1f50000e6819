# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
set inputs [delete_from_list [all_inputs] [get_ports clk]]
# The hand-off views are written with ideal_port_drive set, since a driving cell here would be
# counted into every arc of the views.
if {![info exists ideal_port_drive]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
# Flat timing of both levels names the top's own reference in port_reference, since there the
# mean would take in the partitions' registers too.
if {[info exists port_reference]} {
  set outside [list -clock clk -reference_pin [get_pins $port_reference]]
} else {
  set outside [at_mean_arrival clk]
}
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
