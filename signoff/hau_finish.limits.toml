# Dinajpur-HAU finish partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000                    # twice the finish partition's estimate of 70,000

[limits]
ir_drop_pct = 1.0                 # partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680                 # 1.47 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 81.2 x 354.0 um, sized at the specification's 64% utilization
[[goal]]
figure = "die_area_um2"
max = 28900
