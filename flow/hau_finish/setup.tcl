# OUTLINE
# Full height of the top (73.5 x 349 um), east of the bank columns.
set die_area [list 0 0 $finish_width $finish_height]
set core_area [list 1.026 1.08 [expr {$finish_width - 1.026}] [expr {$finish_height - 1.08}]]
set target_utilization 64.0

# MACROS
# Eight 64x64 register files in two stacks of four, R0 with their pins (M4, west) facing a
# 14 um strip of logic at the west edge: half A (slots 0-63, the first four by name) in the
# north half beside park lane A, half B in the south half beside park lane B.
set west_channel 14.0
set macro_gap 2.16
set macro_halo 2.0
set row_channel_y 163.0                ;# clk and the other single pins face the row channel

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.70
