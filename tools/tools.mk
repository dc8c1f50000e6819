# TOOLS
# Synthesis is gatesyn, layout laypnr and equivalence eqcheck; the project's Makefile names only
# the variables and macros below.
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM

# SYNTHESIS SETTINGS
# Slow corner, LVT as the main flavour and SLVT where timing needs it. The leakage price keeps
# SLVT well under the specification's 35% of cells.
SYNTH_FLAVOURS := LVT SLVT
SYNTH_CELL_LIBS := $(foreach v,$(SYNTH_FLAVOURS),$(KIT_LIB)/asap7sc7p5t_AO_$(v)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(v)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(v)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(v)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(foreach m,fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(KIT_LIB)/$(m).lib)
SYNTH_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
SYNTH_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# DFFHQx4 has no scan twin, and the falling-edge flops, latches and set/reset flops have none either.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*
SYNTH_LEAK_PRICE := 1.0

# $(call run_synthesis,TOP,OUT_DIR,SDC,PARAMETERS,BLACKBOXES)
run_synthesis = mkdir -p $(2) && SYNTH_OUT=$(2) SYNTH_TOP=$(1) SYNTH_SDC=$(3) SYNTH_PARAMS="$(4)" \
  SYNTH_BLACKBOXES="$(5)" SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(RTL_FILES)" \
  SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  $(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl > $(2)/log.txt 2>&1 \
  || { tail -20 $(2)/log.txt; false; }
SYNTH_SCRIPT := tools/synth.tcl

# LAYOUT
# Hold repair of the layout tool pads only the ends that miss the hold margin: by default it also
# pads ends that already meet it, which in the finish partition put a hold cell on 2,600 carry
# register inputs with 11 ps in hand (CI run of 9b44741: 9,707 hold cells, 7,050 with this).
LAYOUT_HOLD_OPTIONS := -hold_missed_only
export FLOW_HOLD_OPTIONS := $(LAYOUT_HOLD_OPTIONS)

# $(call run_layout,SCRIPT,LOG): OpenROAD commands, in the environment that the recipe sets
run_layout = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { grep -E 'ERROR|Error' $(2) | tail -5; false; }

# $(call run_check,SCRIPT,LOG): a check in the layout tool; its findings are printed
run_check = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null; status=$$?; \
  grep -E '^(FAIL|utilization|chain|check_floorplan)' $(2); [ $$status -eq 0 ]

# EQUIVALENCE (eqcheck)
# The netlist written after placement is compared with a reference of the RTL. Scan is held off
# and the scan outputs are left out of both. eqcheck refuses links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
# A routed netlist with copies of clock gates (flow/clone_gates.tcl) is not compared with the RTL
# directly: the registers behind the copies found no partner there (exit 2 on the finish
# partition of 0cdbc9c). The placed netlist, before the copies, is compared with the RTL, and the
# routed netlist with the placed one, register by register, the copies taken to power up alike.
EQUIV_WALL := 3600
define run_equivalence
set -e; work=$$(readlink -f $(2))/equivalence; rm -rf $$work; mkdir -p $$work/in; \
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
  $(addprefix --blackbox ,$(3)) $(addprefix -G ,$(4)) --remove-port scan_out \
  -o $$work/in/reference.v --findings $$work/in/findings.txt $(RTL_FILES) > $$work/ref.log 2>&1; \
FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(5)" EQUIV_NETLIST=$$work/in/netlist.v \
  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $$work/netlist.log flow/equivalence_netlist.tcl > /dev/null; \
libraries="[$$(echo $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
copies=0; \
if grep -q '_clone[0-9]' $$work/in/netlist.v; then \
  copies=1; mv $$work/in/netlist.v $$work/in/routed.v; \
  EQUIV_STAGE=place FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(5)" \
    EQUIV_NETLIST=$$work/in/netlist.v $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) \
    -log $$work/placed_netlist.log flow/equivalence_netlist.tcl > /dev/null; \
  printf '%s\n' \
    "input_paths: ['in/netlist.v', 'in/routed.v']" \
    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $$libraries" \
    "registers: paired" "controls: plain" "cloned_gates: allow" "clock: ['clk']" \
    "constants: {scan_en: 0}" "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" \
    "report_json: copies.json" "log_file: copies.log" > $$work/copies.yaml; \
fi; \
cp -r $(2)/synth/stages $$work/in/stages; \
printf '%s\n' \
  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: $$libraries" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" \
  "report_json: report.json" "log_file: eqcheck.log" > $$work/job.yaml; \
cd $$work; status=0; $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1 || status=$$?; tail -3 run.txt; \
if [ $$status -ne 0 ]; then echo "eqcheck $(1): exit $$status, not proved"; exit 1; fi; \
if [ $$copies -eq 1 ]; then \
  $(EQUIV_TOOL) --config copies.yaml > copies.txt 2>&1 || status=$$?; tail -2 copies.txt; \
  if [ $$status -ne 0 ]; then echo "eqcheck $(1): routed against placed netlist, exit $$status, not proved"; exit 1; fi; \
  echo "eqcheck $(1): equivalent, the RTL to the placed netlist and that to the routed netlist"; \
else \
  echo "eqcheck $(1): equivalent"; \
fi
endef

# EQUIVALENCE WITH THE FROZEN RTL (eqcheck)
# A level's placed netlist against the routed netlist of the release built from the frozen RTL,
# registers paired one to one, a register allowed to hold its partner's complement (the finish
# partition's carried registers alternate their polarity since the freeze). The release's own
# proof and EQUIV_STAGE=place close the chain from the frozen RTL to the current one. The routed
# netlist of the current layout can't stand in for the placed one: a paired job refuses its cloned
# clock gates. The placed database is read as it stands and never rebuilt. The release is built
# with its own Makefile in a worktree, unless FROZEN_LEVEL names a finished level folder of it.
# That make is called by name, with none of this call's flags and variables: through $(MAKE) a
# dry run here would have built the release.
FROZEN_COMMIT ?= 3fac466
FROZEN_LEVEL ?=

# $(call run_equivalence_frozen,LEVEL,WORK,FAULT): in $(B)/frozen/WORK. With FAULT set, the first
# port buffer of a copy of the candidate becomes an inverter, and only exit 1 passes. A register's
# data input tied low instead ended undecided (exit 2): with either polarity allowed, the pairing
# of all registers gave way.
define run_equivalence_frozen
set -e; test -s $(B)/$(1)/place.odb || { echo "$@: no $(B)/$(1)/place.odb (make place-$(1))"; exit 1; }; \
mkdir -p $(B)/frozen; frozen=$$(readlink -f $(B)/frozen); golden=$(FROZEN_LEVEL); \
if [ -z "$$golden" ]; then \
  commit=$$(git rev-parse -q --verify '$(FROZEN_COMMIT)^{commit}') \
    || { echo "$@: this clone has no commit $(FROZEN_COMMIT); fetch it or set FROZEN_COMMIT"; exit 1; }; \
  if [ ! -d $$frozen/source ]; then git worktree prune; git worktree add -q --detach $$frozen/source $$commit; fi; \
  [ "$$(git -C $$frozen/source rev-parse HEAD)" = "$$commit" ] \
    || { echo "$@: $$frozen/source is not at $(FROZEN_COMMIT); remove it to rebuild"; exit 1; }; \
  MAKEFLAGS= make --no-print-directory -C $$frozen/source B=$$frozen/build THREADS=$(THREADS) $$frozen/build/$(1)/final.odb; \
  golden=$$frozen/build/$(1); \
fi; \
test -s $$golden/final.odb || { echo "$@: no final.odb in $$golden"; exit 1; }; \
work=$$frozen/$(2); rm -rf $$work; mkdir -p $$work/in; \
FLOW_BUILD=$$golden FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= EQUIV_STAGE=final EQUIV_NETLIST=$$work/in/golden.v \
  $(call run_layout,flow/equivalence_netlist.tcl,$$work/golden.log); \
FLOW_BUILD=$(B)/$(1) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= EQUIV_STAGE=place EQUIV_NETLIST=$$work/in/candidate.v \
  $(call run_layout,flow/equivalence_netlist.tcl,$$work/candidate.log); \
test -s $$work/in/golden.v && test -s $$work/in/candidate.v; \
if [ -n "$(3)" ]; then \
  mv $$work/in/candidate.v $$work/candidate_intact.v; \
  awk '!done && /^ BUFx2_ASAP7_75t_[A-Z]+ output/ { sub(/^ BUFx2/, " INVx2"); hit = 1 } \
    hit && !done && /\.Y\(/ { port = $$0; sub(/.*\.Y\(/, "", port); sub(/\).*/, "", port); print port > "/dev/stderr"; done = 1 } \
    { print }' $$work/candidate_intact.v > $$work/in/candidate.v 2> $$work/fault.txt; \
  [ -s $$work/fault.txt ] || { echo "$@: no port buffer to invert in the candidate"; exit 1; }; \
  echo "$@: port $$(cat $$work/fault.txt) inverted in the candidate"; \
fi; \
printf '%s\n' \
  "input_paths: ['in/golden.v', 'in/candidate.v']" "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$$(echo $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
  "registers: paired" "polarity: either" "controls: plain" "clock: ['clk']" "constants: {scan_en: 0}" \
  "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" "report_json: report.json" "log_file: eqcheck.log" > $$work/job.yaml; \
cd $$work; status=0; $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1 || status=$$?; \
verdict=$$(sed -n 's/.*\[eqcheck\] \(Verdict: .*\)/\1/p' run.txt | tail -1); \
echo "$${verdict:-$@: no verdict line in $$work/run.txt}"; \
$(PYTHON_EXE) -c 'import json; r = json.load(open("report.json")); g = r.get("registers", {}); \
  print("verdict", r.get("verdict"), "| registers paired", g.get("paired", "(none given)"), \
    "| through an inversion", g.get("turned_count", "(none given)"))' > summary.txt 2>&1 || echo "report.json unreadable" > summary.txt; \
cat summary.txt; \
if [ -n "$(3)" ]; then \
  if [ $$status -eq 1 ] && grep -q '^verdict NOT' summary.txt; then echo "$@: the inverted port was caught (exit 1)"; \
  else echo "$@: exit $$status, the fault was not caught"; exit 1; fi; \
elif [ $$status -eq 0 ] && [ -n "$$verdict" ] && grep -q '^verdict EQUIVALENT ' summary.txt; then \
  echo "$@: $(1) placed equal to $$golden/final.odb"; \
else echo "$@: exit $$status, not proved"; exit 1; fi
endef

# SIMULATION
# Testbench, latency bench and unit checks are compiled by the simulator's Verilator-compatible
# front end, with Verilator's options.
SIM_VERILATE := poppy verilate

# EQUIVALENCE OF AN ECO (eqcheck)
# $(call run_equivalence_eco,LEVEL,BUILD,WORK,RTL): the routed netlist of BUILD against a
# reference built from the RTL files, in WORK, with the hints of BUILD's synthesis.
define run_equivalence_eco
set -e; work=$$(readlink -f $(3)); rm -rf $$work; mkdir -p $$work/in; \
$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) $(addprefix -G ,$(synth_params_$(1))) \
  --remove-port scan_out -o $$work/in/reference.v --findings $$work/in/findings.txt $(4) > $$work/ref.log 2>&1; \
FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= EQUIV_STAGE=final EQUIV_NETLIST=$$work/in/netlist.v \
  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $$work/netlist.log flow/equivalence_netlist.tcl > /dev/null; \
! grep -q '_clone[0-9]' $$work/in/netlist.v || { echo "$@: the netlist holds copies of clock gates, which this proof can't pair"; exit 1; }; \
cp -r $(2)/synth/stages $$work/in/stages; \
printf '%s\n' \
  "input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
  "liberty_files: [$$(echo $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" \
  "report_json: report.json" "log_file: eqcheck.log" > $$work/job.yaml; \
cd $$work; status=0; $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1 || status=$$?; \
verdict=$$(sed -n 's/.*\[eqcheck\] \(Verdict: .*\)/\1/p' run.txt | tail -1 | cut -c1-160); \
echo "$${verdict:-$@: no verdict line in $$work/run.txt}"; \
if [ $$status -eq 0 ] && grep -q '\[eqcheck\] Verdict: EQUIVALENT' run.txt; then echo "$@: equivalent"; \
else echo "$@: exit $$status, not proved"; exit 1; fi
endef

# $(call run_equivalence_eco_frozen,LEVEL,BUILD,START,WORK,REGISTERS): the routed netlist of BUILD
# against the routed netlist of the release in START, which make equivalence proves equal to the
# frozen RTL, registers paired. The proof must fail, at registers that REGISTERS (patterns) name
# alone: every difference listed lies there, and once those registers' data inputs are cut in both
# netlists the proof passes.
define run_equivalence_eco_frozen
set -e; work=$$(readlink -f $(4)); rm -rf $$work; mkdir -p $$work/whole/in $$work/cut/in; \
FLOW_BUILD=$(3) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= EQUIV_STAGE=final EQUIV_NETLIST=$$work/whole/in/golden.v \
  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $$work/golden.log flow/equivalence_netlist.tcl > /dev/null; \
FLOW_BUILD=$(2) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= EQUIV_STAGE=final EQUIV_NETLIST=$$work/whole/in/candidate.v \
  $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $$work/candidate.log flow/equivalence_netlist.tcl > /dev/null; \
for design in golden candidate; do \
  python3 eco/cut_registers.py $$work/whole/in/$$design.v $$work/cut/in/$$design.v $(5) || exit 1; \
done; \
for run in whole cut; do \
  printf '%s\n' \
    "input_paths: ['in/golden.v', 'in/candidate.v']" "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
    "liberty_files: [$$(echo $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
    "registers: paired" "controls: plain" "clock: ['clk']" "constants: {scan_en: 0}" \
    "budget_wall_s: $(EQUIV_WALL)" "threads: $(THREADS)" "report_json: report.json" "log_file: eqcheck.log" > $$work/$$run/job.yaml; \
  status=0; (cd $$work/$$run && $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1) || status=$$?; \
  echo "$$run: exit $$status, $$(sed -n 's/.*\[eqcheck\] \(Verdict: .*\)/\1/p' $$work/$$run/run.txt | tail -1 | cut -c1-120)"; \
  echo $$status > $$work/$$run/status; \
done; \
[ $$(cat $$work/whole/status) -eq 1 ] || { echo "$@: the whole proof did not fail"; exit 1; }; \
$(PYTHON_EXE) tools/equivalence_differences.py $$work/whole/report.json $(5); \
[ $$(cat $$work/cut/status) -eq 0 ] || { echo "$@: with those registers cut the proof did not pass"; exit 1; }; \
echo "$@: the proof fails at $(5) and nowhere else"
endef
