# Holds a routed level to its constraints in one mode: the SDC names only what the netlist has,
# and every endpoint and port is timed. Names that match nothing are warned of while the SDC is
# read, and the make rule fails on those warnings and on each FAIL line printed here.
source flow/common.tcl

load_kit SS
read_db $build/final.odb
set clock_tree_built 1
read_sdc constraints/${level}_$::env(CHECK_MODE).sdc
set_propagated_clock [all_clocks]

with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks
}
foreach line [split [string trim $findings] \n] {
  if {$line ne ""} {
    puts "FAIL $line"
  }
}
puts "check_constraints: $level $::env(CHECK_MODE) done"
