include = ["signoff/hau_top.limits.toml", "signoff/hau_top.bumps.toml"]
name = "hau_top-eco"
design = "eco/hau_top.json"

[files]
synth = "build/hau_top/synth/synth.v"
def = "build/hau_top_eco/final.def"
gds = "build/hau_top_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hau_top_shift.sdc"]

# Scan flops are swapped in and stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# The ECO'd bank in all four placements, judged by its own ECO configuration's run
[[macro]]
name = "hau_bank"
lef = "build/hau_bank_eco/abstract/hau_bank.lef"
gds = "build/hau_bank_eco/final.gds"
lib = { slow = "build/hau_bank_eco/abstract/hau_bank_SS.lib", typical = "build/hau_bank_eco/abstract/hau_bank_TT.lib", fast = "build/hau_bank_eco/abstract/hau_bank_FF.lib" }
report = "build/signoff/hau_bank-eco/report.json"

[[macro]]
name = "hau_finish"
lef = "build/hau_finish/abstract/hau_finish.lef"
gds = "build/hau_finish/final.gds"
lib = { slow = "build/hau_finish/abstract/hau_finish_SS.lib", typical = "build/hau_finish/abstract/hau_finish_TT.lib", fast = "build/hau_finish/abstract/hau_finish_FF.lib" }

# Memories inside the partitions, for the bench on RTL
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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# RELEASE 1.3 ECO
# The top's own layout is release 1.2's: the ECO's DEF equals it byte for byte, and the command
# refuses a DEF start that equals the final layout. The table holds the netlist kinds against the
# release's routed netlist, and make eco-top-frozen holds the layout to the release's DEF.
[frozen]
start = "build/hau_top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
