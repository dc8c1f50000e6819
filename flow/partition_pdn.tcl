# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2 as the kit's cells expect; straps on M5 and M6, the M6 straps are the
# partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW-END STRAPS
# The rows beside a macro column start at its halo, where the nearest core M5 strap can lie up
# to 2.9 um away along thin rails. In the finish partition's whole run of 85d348e a clock buffer
# at such a row end, east of the register files, dropped 1.07% (limit 1.0%). Where a level lists
# masters in row_end_strap_macros, an M5 pair runs the core's height at the first site east of
# each of their columns.
if {[info exists row_end_strap_macros]} {
  set core_left [lindex [core_box] 0]
  set column_edges {}
  foreach master $row_end_strap_macros {
    foreach inst [macros_of $master] {
      set box [[[ord::get_db_block] findInst $inst] getBBox]
      lappend column_edges [expr {[$box xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron]) + $macro_halo}]
    }
  }
  foreach edge [lsort -real -unique $column_edges] {
    set first_site [expr {ceil(($edge - $core_left) / 0.054 - 1e-9) * 0.054}]
    set offset [expr {$first_site + 0.06}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The macros' supply pins are M4 stripes; the core's M5 straps land on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
# Where a level sets macro_strap_pitch, the macros get M5 straps of their own at that pitch, so
# that each of their thin M4 supply stripes meets M5 every few microns and not once or twice.
if {[info exists macro_strap_pitch]} {
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.3
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5}
