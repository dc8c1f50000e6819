# OUTLINE
# 1.5:1 die. The top's own logic lives in the west strip (x 0-24), the north strip (y 324-349)
# and the east strip (x 520-524, result port buffers only); partitions are placed R0.
set die_area [list 0 0 $top_width $top_height]
set core_area $die_area                ;# u_finish spans the full height
set partition_halo 1.0                 ;# rows kept off each partition edge
set north_pins_centre 230.0            ;# the middle channel
set north_pins_span 60.0
set intake_centre 163.0                ;# the row channel
set intake_span 160.0
set clock_x 6.0                        ;# clk on the south edge, at the south-west corner

# LAYERS
# Signals up to M7, which runs vertically over the partitions; M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.65
