# CLOCK
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files come with a typical view only, so their arcs carry 10% instead of 5%.
set regfile_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $regfile_cells
set_timing_derate -late 1.10 -cell_delay $regfile_cells

# TEST MODE
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# PARTITION PORTS
# Every port carries 430 ps outside the partition: 230 ps in the neighbour and 200 ps of channel and skew.
set inputs [delete_from_list [all_inputs] [get_ports clk]]
# The abstract views are written with ideal_port_drive set, since a driving cell here would be
# counted into every arc of the views.
if {![info exists ideal_port_drive]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The port lists are split so that each port gets one budget: the result pins get theirs below.
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set other_inputs [delete_from_list $inputs $result_inputs]
set other_outputs [delete_from_list [all_outputs] $result_outputs]
set_input_delay {*}$outside -max 430 $other_inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 430 $other_outputs
set_output_delay {*}$outside -min 0 [all_outputs]

# RESULT PORT
# The res_* pins meet the top's result ports through the east strip's buffers alone, so they carry
# the top's 370 ps outside budget and 10 ps for the strip. res_ready gets 40 ps for the strip and
# the clock's way to the partition: with 20 ps the top's run on the layouts of 31ee5da missed setup
# at this pin by 6.4 ps at SS, 19.5 ps of it in the strip. The 250 ps left inside stay above the
# receiver's 230 ps of the bus plan.
set_input_delay {*}$outside -max 410 $result_inputs
set_output_delay {*}$outside -max 380 $result_outputs
