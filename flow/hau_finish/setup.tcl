# OUTLINE
# Full height of the top (81.2 x 354 um), east of the bank columns.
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
# The register files' M4 supply stripes are 8.2 um long and 0.1 um wide: with the core's M5 straps
# at 5.4 um they met M5 once or twice, and the static drop reached 1.39% at half A's files
# (limit 1.0%, whole sign-off run of 3a0f449). M5 straps of their own every 1.08 um.
set macro_strap_pitch 1.08
set row_end_strap_macros {fakeregfile_64x64}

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
set clone_gate_sinks 48
# The result port's registers keep one gate each: split, they were clocked 20 ps earlier, and the
# top built on e792bd4 missed setup by 5.5 ps from res_ready into the partition.
set clone_gate_names {u_pipe.stage_gate* bank_fifo*}
# Neighbours in a scan chain on one leaf of the tree need no hold cells between them.
set scan_order_by_leaf 1

# REPAIR
# Hold is repaired with 5 ps in hand, since flat timing reads hold inside a block a few
# picoseconds worse than the block alone.
set setup_margin 0
set hold_margin 5
# The finish partition's whole run of 31ee5da read hold at SS 3.3 ps under zero on an input port
# path (bres3_in[232]) that this flow timed at +5.1 ps, against another reference pin.
# res_ready reaches the top's pin with little room between setup and hold (PORT SETUP FOR THE
# LEVEL ABOVE in the ECO stage): its own paths keep 20 ps of hold over the margin here, so that
# the top needs no delay cell before the pin, and their setup is repaired against 460 ps in place
# of 410.
set port_hold_extra {* 4 res_ready 20}
set port_setup_delays {res_ready 460}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set merge_macro_ties 1
set rebuild_scan_enable 1
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
