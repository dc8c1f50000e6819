include = "signoff/hau_bank.limits.toml"
design = "designs/hau_bank.json"
# The constraint audits time each of the partition's 2,000 to 2,700 ports: the finish partition's
# had not finished after 60 minutes in its first whole run, at the default patience of 3.
patience = 8

[files]
synth = "build/hau_bank/synth/synth.v"
def = "build/hau_bank/final.def"
gds = "build/hau_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hau_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_bank_shift.sdc"]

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

# Scan flops are swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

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

# The finish partition's register file, for the bench, which runs the whole design
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
