# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the strips; M7, M8 and M9 span the die and carry the supply to
# the partitions. M6 to M7 and M8 to M9 need a wider cut pitch than pdngen's default, whose via
# arrays break the kit's via spacing rules. M8 and M9 carry the current across the die at
# 0.40 ohm a square in the sign-off command's IR run, and are 2.0 um wide at most: straps of
# 1.6 um every 21.6 um dropped 6.1% in the top's whole run of 85d348e, where straps of 2.0 um
# every 10.8 um took it to 3.8% (the top's own nodes 1.3%). Wide straps need 1.0 um between them
# over a long run.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRIDS
# Each partition's M6 supply pins meet the M7 straps above it. The strips' M5 and M6 straps stop
# 1 um short of each partition, so the top's wires can reach the partition pins at its edge.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hau_bank hau_finish} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
