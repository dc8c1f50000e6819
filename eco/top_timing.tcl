source flow/common.tcl
source flow/pins.tcl
source flow/$level/setup.tcl

# VIEWS
# Release 1.2's routed top, timed with the ECO'd bank's LEF and Liberty in place of the bank's
# own; the finish partition keeps its views.
set partition_views [list hau_bank $::env(ECO_BANK_VIEWS) hau_finish build/hau_finish/abstract]
set ::env(FLOW_PARTITIONS) {}
load_lefs
dict for {partition folder} $partition_views {
  read_lef $folder/$partition.lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  dict for {partition folder} $partition_views {
    read_liberty -corner $corner $folder/${partition}_$corner.lib
  }
}

# DESIGN
# The top's own layout is written out unchanged, as the ECO's database.
read_db $::env(ECO_TOP_START)
set clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
save_stage final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing final extracted
