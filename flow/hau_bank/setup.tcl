# OUTLINE
# The outline follows the bank columns and rows of the top (201 x 158.4 um); the core keeps four
# rows and 19 sites to the die edge for pin access.
set die_area [list 0 0 $bank_width $bank_height]
set core_area [list 1.026 1.08 [expr {$bank_width - 1.026}] [expr {$bank_height - 1.08}]]
set target_utilization 62.0

# MACROS
# One row along the north edge, flush with the core. Every macro is R0, so its pin edge (M4,
# west) faces a channel of logic: 16 um for the two attribute SRAMs stacked at the west end,
# 8 um for the tag column and each segment data SRAM. The evaluator takes the rest of the east side.
set west_channel 16.0
set macro_channel 8.0
set macro_gap 2.16                     ;# between stacked macros
set macro_halo 2.0                     ;# rows kept off each macro edge
# The macros' M4 supply stripes meet M5 straps of their own every 1.08 um: with only the core's
# straps at 5.4 um the static drop reached 1.55% at the attribute tag SRAM (limit 1.0%, whole
# sign-off run of a539f24).
set macro_strap_pitch 1.08

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# SLVT buffers on estimated M5 wires keep the partition's insertion near its 300 ps share; its
# share of the skew budget is 50 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40

# REPAIR
# Hold is repaired with 5 ps in hand, since flat timing reads hold inside a block a few
# picoseconds worse than the block alone.
set setup_margin 0
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
