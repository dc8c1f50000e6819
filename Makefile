LEVELS := hau_bank hau_finish hau_top
PARTITIONS := hau_bank hau_finish
THREADS ?= 4
RTL_FILES ?= rtl/hau_pkg.sv $(filter-out rtl/hau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
B := build
PYTHON_EXE ?= python3

-include tools/tools.mk
-include model/cases.mk
-include model/murphi.mk
-include tb/bench.mk
-include tests/unit/unit.mk
-include scripts/checks.mk

.PHONY: all synth floorplan place cts route eco final gds bus-layers abstract views early check-floorplan check-floorplan-fault equivalence sizing pictures overview-picture FORCE
all: views

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings changes, not their dates: each
# stamp is rewritten only when the hash of what it lists differs from the one it holds.
# $(call stamp_rule,STAMP,FILES,SETTINGS)
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/common.tcl flow/pins.tcl
level_scripts = flow/$(1)/setup.tcl $(pdn_script_$(1)) $(budget_script_$(1))
# the top's flow budgets, written by scripts/flow_budget.py (make flow-budgets)
budget_script_hau_top := flow/hau_top/flow_budgets.tcl
pdn_script_hau_bank := flow/partition_pdn.tcl
pdn_script_hau_finish := flow/partition_pdn.tcl
pdn_script_hau_top := flow/hau_top/pdn.tcl
cts_script_hau_bank := flow/partition_cts.tcl
cts_script_hau_finish := flow/partition_cts.tcl
cts_script_hau_top := flow/hau_top/cts.tcl
# files that a stage's script sources, beside the level's own
cts_sources := flow/scan_reorder.tcl flow/clone_gates.tcl
eco_sources := flow/tie_merge.tcl
abstract_views = $(B)/$(1)/abstract/$(1).lef $(foreach c,SS TT FF,$(B)/$(1)/abstract/$(1)_$(c).lib)

# SYNTHESIS
# The top is built with the partitions as black boxes; their timing comes from the abstracts in layout.
synth_blackboxes_hau_top := hau_bank hau_finish
synth_params_hau_bank := LERP_LANES=4

define synth_level
$(eval $(call stamp_rule,$(B)/$(1)/synth/inputs.sha,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc,$(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(synth_params_$(1)) $(synth_blackboxes_$(1))))
$(B)/$(1)/synth/synth.v: $(B)/$(1)/synth/inputs.sha
	@echo "synthesis: $(1)"
	@$$(call run_synthesis,$(1),$(B)/$(1)/synth,constraints/$(1)_func.sdc,$(synth_params_$(1)),$(synth_blackboxes_$(1)))
	@grep -E '^(cells|registers|area|worst slack)' $(B)/$(1)/synth/results.txt
synth-$(1): $(B)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
synth: $(addprefix synth-,$(LEVELS))

# LAYOUT STAGES
# Each stage leaves a database and a DEF, so a run restarts from the stage whose inputs changed.
# A level's stages list its partitions' views, whose timing each stage reads: the top's floorplan
# alone once did, and a partition whose pins stayed put left the top placed and routed on its old
# timing.
layout_env = FLOW_BUILD=$(B)/$(1) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(2)" \
  FLOW_NETLIST=$(B)/$(1)/synth/synth.v

partitions_hau_top := $(PARTITIONS)

define layout_level
$(eval $(call stamp_rule,$(B)/$(1)/floorplan.sha,$(B)/$(1)/synth/synth.v $(FLOW_COMMON) $(call level_scripts,$(1)) flow/$(1)/floorplan.tcl flow/scan_swap.tcl constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS)))
$(B)/$(1)/floorplan.odb: $(B)/$(1)/floorplan.sha
	@echo "floorplan: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/$(1)/floorplan.tcl,$(B)/$(1)/floorplan.log)
floorplan-$(1): $(B)/$(1)/floorplan.odb

$(eval $(call stamp_rule,$(B)/$(1)/place.sha,$(B)/$(1)/floorplan.odb $(FLOW_COMMON) $(call level_scripts,$(1)) flow/$(1)/place.tcl flow/scan_stitch.tcl constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS)))
$(B)/$(1)/place.odb: $(B)/$(1)/place.sha
	@echo "placement: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/$(1)/place.tcl,$(B)/$(1)/place.log)
	@cat $(B)/$(1)/place.wns.txt
place-$(1): $(B)/$(1)/place.odb

$(eval $(call stamp_rule,$(B)/$(1)/cts.sha,$(B)/$(1)/place.odb $(FLOW_COMMON) $(call level_scripts,$(1)) $(cts_script_$(1)) $(cts_sources) constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS) $(LAYOUT_HOLD_OPTIONS)))
$(B)/$(1)/cts.odb: $(B)/$(1)/cts.sha
	@echo "clock tree: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,$(cts_script_$(1)),$(B)/$(1)/cts.log)
	@cat $(B)/$(1)/cts.wns.txt
cts-$(1): $(B)/$(1)/cts.odb

$(eval $(call stamp_rule,$(B)/$(1)/route.sha,$(B)/$(1)/cts.odb $(FLOW_COMMON) $(call level_scripts,$(1)) flow/route.tcl constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS) $(LAYOUT_HOLD_OPTIONS)))
$(B)/$(1)/route.odb: $(B)/$(1)/route.sha
	@echo "routing: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/route.tcl,$(B)/$(1)/route.log)
	@cat $(B)/$(1)/repaired_route.wns.txt
route-$(1): $(B)/$(1)/route.odb

$(eval $(call stamp_rule,$(B)/$(1)/eco.sha,$(B)/$(1)/route.odb $(FLOW_COMMON) $(call level_scripts,$(1)) flow/eco.tcl $(eco_sources) constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS) $(LAYOUT_HOLD_OPTIONS)))
$(B)/$(1)/eco.odb: $(B)/$(1)/eco.sha
	@echo "repair on extracted wires: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/eco.tcl,$(B)/$(1)/eco.log)
	@cat $(B)/$(1)/route.wns.txt
eco-$(1): $(B)/$(1)/eco.odb

$(eval $(call stamp_rule,$(B)/$(1)/final.sha,$(B)/$(1)/eco.odb $(FLOW_COMMON) $(call level_scripts,$(1)) flow/final.tcl constraints/$(1)_func.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),$(THREADS)))
$(B)/$(1)/final.odb: $(B)/$(1)/final.sha
	@echo "final views: $(1)"
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/final.tcl,$(B)/$(1)/final.log)
	@cat $(B)/$(1)/final.wns.txt
final-$(1): $(B)/$(1)/final.odb
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

# GDS
# KLayout streams the final DEF with the kit's cell layouts and, at the top, the partitions'
# own GDS. The kit's SRAMs and register files have no layout and stay empty cells.
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS := $(SYNTH_TECH_LEF) $(SYNTH_LEFS) $(foreach m,fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
define gds_level
$(B)/$(1)/final.gds: $(B)/$(1)/final.odb flow/gds.py $(foreach p,$(partitions_$(1)),$(B)/$(p)/final.gds $(B)/$(p)/abstract/$(p).lef)
	@echo "gds: $(1)"
	@python3 flow/gds.py --def $(B)/$(1)/final.def --top $(1) --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) $(foreach p,$(partitions_$(1)),$(B)/$(p)/abstract/$(p).lef) \
	  --gds $(foreach p,$(partitions_$(1)),$(B)/$(p)/final.gds) $(GDS_CELLS) --out $$@ > $(B)/$(1)/gds.log 2>&1 \
	  || { tail -5 $(B)/$(1)/gds.log; false; }
gds-$(1): $(B)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_level,$(level))))
gds: $(addprefix gds-,$(LEVELS))

# BUS LAYERS
# Layers, repeaters and feedthrough partitions of every bus of the bus plan on the routed top. It
# reads the top's final DEF as it stands and never runs the flow.
BUS_LAYER_LEFS := $(GDS_LEFS) $(foreach p,$(PARTITIONS),$(B)/$(p)/abstract/$(p).lef)
$(eval $(call check_stamp,$(CHECKS)/stamps/hau_top.final_def.sha,$(B)/hau_top/final.def $(BUS_LAYER_LEFS)))
$(B)/hau_top/bus_layers.txt: $(CHECKS)/stamps/hau_top.final_def.sha scripts/bus_layers.py
	@python3 scripts/bus_layers.py $(B)/hau_top/final.def $(addprefix --lef ,$(BUS_LAYER_LEFS)) > $@.new \
	  || { rm -f $@.new; false; }
	@mv $@.new $@
	@sed '/^$$/q' $@
bus-layers: $(B)/hau_top/bus_layers.txt

# ABSTRACTS AND HAND-OFF VIEWS
# LEF from the routed level, and one Liberty view per corner on its extracted parasitics, each
# written in a session of its own with one corner loaded. The top places the partitions' views;
# every level hands off GDS, LEF, Liberty, netlist, SPEF and SDC.
define abstract_level
$(eval $(call stamp_rule,$(B)/$(1)/abstract.sha,$(B)/$(1)/final.odb $(FLOW_COMMON) flow/abstract.tcl constraints/$(1)_func.sdc,))
$(call abstract_views,$(1)) &: $(B)/$(1)/abstract.sha
	@echo "abstract: $(1)"
	@mkdir -p $(B)/$(1)/abstract
	@for corner in SS TT FF; do \
	  FLOW_CORNER=$$$$corner $(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/abstract.tcl,$(B)/$(1)/abstract/$$$$corner.log) || exit 1; \
	done
abstract-$(1): $(call abstract_views,$(1))
$(eval $(call stamp_rule,$(B)/$(1)/mode_sdc.sha,$(B)/$(1)/final.odb $(FLOW_COMMON) flow/mode_sdc.tcl constraints/$(1)_shift.sdc $(foreach p,$(partitions_$(1)),$(call abstract_views,$(p))),))
$(B)/$(1)/final_shift.sdc: $(B)/$(1)/mode_sdc.sha
	@$(call layout_env,$(1),$(partitions_$(1))) $$(call run_layout,flow/mode_sdc.tcl,$(B)/$(1)/mode_sdc.log)
views-$(1): $(B)/$(1)/final.gds $(call abstract_views,$(1)) $(B)/$(1)/final_shift.sdc
	@ls $$^ $(B)/$(1)/final.v $(B)/$(1)/final.spef $(B)/$(1)/final.sdc
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_level,$(level))))
abstract: $(addprefix abstract-,$(PARTITIONS))
views: $(addprefix views-,$(LEVELS))

# FLOORPLAN AND SCAN CHECK
# flow/check_floorplan.tcl holds each placed level to the floorplan and scan targets.
# check-floorplan-fault damages a copy of the placed bank and passes only if the check catches it.
define check_level
check-floorplan-$(1): $(B)/$(1)/place.odb
	@FLOW_BUILD=$(B)/$(1) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(partitions_$(1))" \
	  CHECK_DB=$(B)/$(1)/place.odb $$(call run_check,flow/check_floorplan.tcl,$(B)/$(1)/check_floorplan.log)
endef
$(foreach level,$(LEVELS),$(eval $(call check_level,$(level))))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

check-floorplan-fault: $(B)/hau_bank/place.odb
	@FLOW_BUILD=$(B)/hau_bank FLOW_LEVEL=hau_bank FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= \
	  $(call run_layout,tests/faults/floorplan_fault.tcl,$(B)/hau_bank/fault.log)
	@if FLOW_BUILD=$(B)/hau_bank FLOW_LEVEL=hau_bank FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= \
	    CHECK_DB=$(B)/hau_bank/fault.odb $(call run_check,flow/check_floorplan.tcl,$(B)/hau_bank/fault_check.log); then \
	  echo "check-floorplan-fault: the damaged floorplan passed"; false; \
	else \
	  for finding in "is MY" "on the north side" "does not reach scan_out" "signal layers are"; do \
	    grep -q "$$finding" $(B)/hau_bank/fault_check.log || { echo "check-floorplan-fault: missed '$$finding'"; exit 1; }; \
	  done; \
	  echo "check-floorplan-fault: the check caught every planted fault"; \
	fi

# SIGN-OFF EARLY RUN
# Constraints and taps of each placed level, in every mode and corner.
define early_level
early-$(1): $(B)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(B)/$(1)/place.def
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))
early: $(addprefix early-,$(LEVELS))

# EQUIVALENCE
# The last netlist of the flow (routed, with scan, or placed where EQUIV_STAGE = place) against
# the RTL, scan held off.
EQUIV_STAGE ?= final
export EQUIV_STAGE
define equivalence_level
equivalence-$(1): $(B)/$(1)/$(EQUIV_STAGE).odb
	@$$(call run_equivalence,$(1),$(B)/$(1),$(synth_blackboxes_$(1)),$(synth_params_$(1)),$(partitions_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_level,$(level))))
equivalence: $(addprefix equivalence-,$(LEVELS))

# The finish partition's placed netlist against the release built from the frozen RTL, after the
# level's own proof; the fault run inverts an output port and must fail.
.PHONY: equivalence-frozen equivalence-frozen-fault
equivalence-frozen: equivalence-hau_finish
	@$(call run_equivalence_frozen,hau_finish,equivalence,)
equivalence-frozen-fault:
	@$(call run_equivalence_frozen,hau_finish,fault,fault)

# SIZING
# Bank cells at each LERP_LANES setting; the parameter is overridden in synthesis only.
sizing: $(foreach lanes,1 2 3 4,$(B)/sizing/lanes$(lanes)/synth.v)
	@for lanes in 1 2 3 4; do \
	  printf "LERP_LANES=%s " $$lanes; grep -E '^(cells|area)' $(B)/sizing/lanes$$lanes/results.txt | tr '\n' ' '; echo; \
	done
$(B)/sizing/lanes%/synth.v: $(B)/hau_bank/synth/inputs.sha
	@$(call run_synthesis,hau_bank,$(B)/sizing/lanes$*,constraints/hau_bank_func.sdc,LERP_LANES=$*,)

# PICTURES
# Routed layouts drawn by the open OpenROAD from their DEF.
define picture_level
picture-$(1): $(B)/$(1)/final.odb
	@QT_QPA_PLATFORM=offscreen FLOW_PARTITIONS="$(partitions_$(1))" PICTURE_RESOLUTION=$(if $(filter hau_top,$(1)),0.5,0.25) \
	  PICTURE_DEF=$(B)/$(1)/final.def PICTURE_PNG=$(B)/$(1)/final.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(B)/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call picture_level,$(level))))
pictures: $(addprefix picture-,$(LEVELS)) overview-picture

# The README's overview: partitions, their macros, the strips' cells and the top's signal wires,
# drawn from the DEFs of all levels.
overview-picture: $(B)/hau_top/final.odb $(foreach p,$(PARTITIONS),$(B)/$(p)/final.odb)
	@$(PYTHON_EXE) scripts/overview_picture.py --top $(B)/hau_top/final.def \
	  $(foreach p,$(PARTITIONS),--partition $(p)=$(B)/$(p)/final.def) \
	  --lef $(GDS_LEFS) $(foreach p,$(PARTITIONS),$(B)/$(p)/abstract/$(p).lef) --png $(B)/hau_top/overview.png

# CONTINUOUS INTEGRATION
# The README's test command. The sign-off command judges the function at every level, with
# coverage from the RTL freeze on; the flow runs at full size through detailed routing and the
# hand-off views of every level. The placed databases are held to the constraints and to the
# floorplan and scan targets, the routed ones to the layout checks below, and the routed netlists
# are proved equal to the RTL.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
define function_level
function-$(1):
	signoff run signoff/$(1).toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(B)/signoff/function-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_level,$(level))))
function: $(addprefix function-,$(LEVELS))

# ROUTED LAYOUT CHECKS
# The sign-off command's macro, supply, routing, parasitics and slack checks on each routed level,
# where a miss fails unless signoff/pending lists it, and the flow's own constraint check in both
# modes. The sign-off command's constraint audits take over half an hour a partition, so CI
# leaves them to the whole runs.
SIGNOFF_LAYOUT := macros,grid,routing,parasitics,slack
define layout_check_level
layout-check-$(1): $(B)/$(1)/final.gds $(if $(filter hau_top,$(1)),$(foreach p,$(PARTITIONS),$(B)/$(p)/final.gds $(call abstract_views,$(p))))
	@for mode in func shift; do \
	  CHECK_MODE=$$$$mode FLOW_BUILD=$(B)/$(1) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(partitions_$(1))" \
	    $$(call run_layout,flow/check_constraints.tcl,$(B)/$(1)/check_constraints_$$$$mode.log) || exit 1; \
	  if grep -E 'STA-03(63|66)|not found|does nothing|^FAIL' $(B)/$(1)/check_constraints_$$$$mode.log; then \
	    echo "layout-check-$(1): constraints of $$$$mode"; exit 1; \
	  fi; \
	done
	signoff run signoff/$(1).toml --only $(SIGNOFF_LAYOUT) -j 4 --out $(B)/signoff/layout-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_check_level,$(level))))
layout-check: $(addprefix layout-check-,$(LEVELS))

# SIGN-OFF
# Every level rebuilt to GDS and judged whole, the two partitions side by side and the top after
# them. A partition's run stays in its default folder, where the top's run reads its power and
# views: a top run made while those folders were empty loaded the partitions with 0 W and said
# nothing, so the top's run does not start without both reports. Each run writes its figures to
# runs/signoff.csv, and the own checks follow on the same layouts. make signoff judges release
# 1.3, whose ECO'd bank has targets of its own in eco/eco.mk; release 1.2's levels keep theirs.
SIGNOFF_JOBS ?= 6
define signoff_level
signoff-$(1): views-$(1)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))
signoff-hau_top: signoff-partitions
signoff-partitions: $(addprefix signoff-,$(PARTITIONS))
	@for partition in $(PARTITIONS); do \
	  for file in report.json ir/VDD.voltage.csv ir/VSS.voltage.csv; do \
	    test -s $(B)/signoff/$$partition/$$file || { echo "signoff: no $$file in the run of $$partition"; exit 1; }; \
	  done; \
	done
signoff: model-checks check-floorplan equivalence equivalence-frozen eco-model eco-equivalence eco-equivalence-frozen eco-top-frozen
	$(MAKE) -j2 signoff-hau_top-eco
	$(MAKE) eco-checks

.PHONY: ci ci-flow function model-checks layout-check signoff signoff-partitions
model-checks: model-test cases-check unit latency
# The function checks run first with the machine to themselves: under full load one mutant
# proof of the sign-off command once found no log of its own and stopped the run.
ci:
	$(MAKE) -j3 function
	$(MAKE) -j3 ci-flow
ci-flow: model-checks early check-floorplan check-floorplan-fault views layout-check equivalence

# RELEASE 1.3 ECO
include eco/eco.mk
