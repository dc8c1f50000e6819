set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first: the first library sets the units (ps, fF), the macros' are in ns.
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# SOURCES
set rtl_options {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend rtl_options -parameter $setting
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# equivalence and sign-off rtl checks pair every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# The RTL's clock gates stay, also those that are always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
write_netlist $out/synth.v
