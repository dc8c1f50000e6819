include = "signoff/hau_finish.limits.toml"
design = "designs/hau_finish.json"
# The constraint audits time each of the partition's 2,000 to 2,700 ports: the finish partition's
# had not finished after 60 minutes in its first whole run, at the default patience of 3.
patience = 8

[files]
synth = "build/hau_finish/synth/synth.v"
def = "build/hau_finish/final.def"
gds = "build/hau_finish/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hau_finish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_finish_shift.sdc"]

# The result port meets the top's res_* ports through the east strip's buffers: the top's 370 ps
# outside and 10 ps for the strip, 40 ps for res_ready, whose strip took 19.5 ps at SS in the top
# of 31ee5da
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Partition ports: 430 ps outside in func (230 ps in the neighbour, 200 ps of channel and skew)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Bit 7 of a park record is the top bit of its slot, the half, which the lane already gives
[[allow]]
what = "unread_input"
names = ["park_a_in[7]", "park_b_in[7]"]
reason = "bit 7 of each park record is slot[6], the half, which is fixed by the lane; only the testbench's lane assertion reads it"

# Scan flops are swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The banks' memories, for the bench, which runs the whole design
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The top bits of a few partial product rows are constant, and synthesis names those registers
# after the row (partial_q[5][26]) where the RTL reader names them after the bit (partial_q[26]), so
# the rtl check pairs five of them with nothing and cannot decide the 16 registers they feed.
# The equivalence check of make equivalence proves the routed netlist equal to the RTL with every
# register free.
[[retimed]]
registers = ["u_pipe.axis_normal*.u_scale.*", "u_pipe.u_reciprocal.u_first_product.*"]
reason = "constant partial product bits named by row in the netlist and by bit in the RTL; the routed netlist is proved equal to the RTL by make equivalence"
