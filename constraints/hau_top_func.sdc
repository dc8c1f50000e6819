# CLOCK
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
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

# INTAKE (west)
set_input_delay {*}$outside -max 270 [get_ports {intake0_valid intake0_data[*] intake1_valid intake1_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {intake0_valid intake0_data[*] intake1_valid intake1_data[*]}]
set_output_delay {*}$outside -max 270 [get_ports {intake0_ready intake1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {intake0_ready intake1_ready}]

# LINE REQUEST (north)
set_input_delay {*}$outside -max 300 [get_ports req_ready]
set_input_delay {*}$outside -min 0 [get_ports req_ready]
set_output_delay {*}$outside -max 300 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]

# FILL (north)
set_input_delay {*}$outside -max 340 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_id[*] fill_data[*]}]
set_output_delay {*}$outside -max 340 [get_ports fill_credit]
set_output_delay {*}$outside -min 0 [get_ports fill_credit]

# RESULT (east)
set_input_delay {*}$outside -max 370 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 370 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# RESET AND SCAN (west)
set_input_delay {*}$outside -max 270 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
