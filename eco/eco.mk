# RELEASE 1.3 ECO
# The frozen RTL, testbench, cases and scripts stay as released in 1.2, so that make rebuilds its
# databases. The ECO's changes are patches, applied here to a copy, and a script on the bank's
# routed database.
ECO := $(B)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard rtl/models/*.sv)) $(wildcard tb/*.sv tb/*.mk) \
  $(wildcard model/*.py model/*.mk) $(wildcard tests/cases/*.hex)

.PHONY: eco-source eco-synth eco-bank eco-final eco-views eco-equivalence eco-equivalence-frozen eco-equivalence-frozen-rtl eco-equivalence-frozen-fault eco-top eco-checks-root eco-checks eco-layout-check eco-layout-check-hau_bank eco-layout-check-hau_top eco-cells eco-top-frozen eco-top-frozen-fault

# PATCHED COPY
# rtl/, tb/, model/ and tests/cases/ are copied, the patches applied in order, and the cases
# written again by the patched generator.
$(eval $(call stamp_rule,$(ECO)/source.sha,$(ECO_SOURCES) $(ECO_PATCHES),))
$(ECO_SRC)/done: $(ECO)/source.sha
	@rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@if [ -f eco/model.patch ]; then \
	  rm -f $(ECO_SRC)/tests/cases/*.hex; \
	  cd $(ECO_SRC) && python3 -B model/gen_cases.py tests/cases > gen_cases.log 2>&1 \
	    || { tail -5 gen_cases.log; exit 1; }; \
	fi
	@touch $@
	@echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SRC)"
eco-source: $(ECO_SRC)/done
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
$(ECO_RTL_FILES): $(ECO_SRC)/done ;

# SYNTHESIS OF THE PATCHED BANK
# The same script and settings as the release; the netlist is where the ECO takes its new cones.
ECO_BANK := $(B)/hau_bank_eco
$(eval $(call stamp_rule,$(ECO_BANK)/synth/inputs.sha,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) constraints/hau_bank_func.sdc,$(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(synth_params_hau_bank)))
$(ECO_BANK)/synth/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BANK)/synth/synth.v: $(ECO_BANK)/synth/inputs.sha
	@echo "synthesis: hau_bank, patched"
	@$(call run_synthesis,hau_bank,$(ECO_BANK)/synth,constraints/hau_bank_func.sdc,$(synth_params_hau_bank),)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_BANK)/synth/results.txt
eco-synth: $(ECO_BANK)/synth/synth.v

# PATCH LIST
# The fan-in cones of the valid registers in the patched netlist, which the layout takes over.
ECO_REGISTERS := u_cache.segment_valid_q* u_cache.attribute_valid_q*
$(ECO_BANK)/cones.tsv: $(ECO_BANK)/synth/synth.v eco/cones.py
	@python3 eco/cones.py $< --lef $(SYNTH_LEFS) $(foreach m,fakeram_256x128 fakeram7_256x34 fakeram7_64x256 fakeram7_64x28,$(KIT)/lef/$(m).lef) \
	  $(addprefix --register ,$(ECO_REGISTERS)) --out $@.new > $(ECO_BANK)/cones.txt || { cat $(ECO_BANK)/cones.txt; false; }
	@mv $@.new $@
	@head -1 $(ECO_BANK)/cones.txt

# ECO ON THE ROUTED BANK
# The release's routed bank takes the new cones, placed near their loads, routed incrementally and
# filled. A second stage repairs the new cones' timing on extracted wires, and the final stage then
# writes the netlist, parasitics and constraints.
eco_env = FLOW_BUILD=$(ECO_BANK) FLOW_LEVEL=hau_bank FLOW_THREADS=$(THREADS) FLOW_PARTITIONS=
$(B)/hau_bank/final.spef: $(B)/hau_bank/final.odb ;
$(eval $(call stamp_rule,$(ECO_BANK)/patch.sha,$(B)/hau_bank/final.odb $(B)/hau_bank/final.spef $(ECO_BANK)/cones.tsv eco/bank.tcl $(FLOW_COMMON) $(call level_scripts,hau_bank) constraints/hau_bank_func.sdc,$(THREADS)))
$(ECO_BANK)/patch.odb: $(ECO_BANK)/patch.sha
	@echo "eco, patch: hau_bank"
	@$(eco_env) ECO_START=$(B)/hau_bank/final.odb ECO_PATCH=$(ECO_BANK)/cones.tsv \
	  $(call run_layout,eco/bank.tcl,$(ECO_BANK)/patch.log)

$(eval $(call stamp_rule,$(ECO_BANK)/eco.sha,$(ECO_BANK)/patch.odb eco/bank_timing.tcl $(FLOW_COMMON) $(call level_scripts,hau_bank) constraints/hau_bank_func.sdc,$(THREADS) $(LAYOUT_HOLD_OPTIONS)))
$(ECO_BANK)/eco.odb: $(ECO_BANK)/eco.sha
	@echo "eco, timing: hau_bank"
	@$(eco_env) $(call run_layout,eco/bank_timing.tcl,$(ECO_BANK)/eco.log)
	@cat $(ECO_BANK)/patch.wns.txt
eco-bank: $(ECO_BANK)/eco.odb

$(eval $(call stamp_rule,$(ECO_BANK)/final.sha,$(ECO_BANK)/eco.odb $(FLOW_COMMON) $(call level_scripts,hau_bank) flow/final.tcl constraints/hau_bank_func.sdc,$(THREADS)))
$(ECO_BANK)/final.odb: $(ECO_BANK)/final.sha
	@echo "final views: hau_bank, ECO"
	@$(eco_env) $(call run_layout,flow/final.tcl,$(ECO_BANK)/final.log)
	@cat $(ECO_BANK)/final.wns.txt
eco-final: $(ECO_BANK)/final.odb

# GDS AND VIEWS OF THE ECO'D BANK
$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb flow/gds.py
	@echo "gds: hau_bank, ECO"
	@python3 flow/gds.py --def $(ECO_BANK)/final.def --top hau_bank --tech $(GDS_TECH) --lef $(GDS_LEFS) \
	  --gds $(GDS_CELLS) --out $@ > $(ECO_BANK)/gds.log 2>&1 || { tail -5 $(ECO_BANK)/gds.log; false; }

ECO_BANK_VIEWS := $(ECO_BANK)/abstract/hau_bank.lef $(foreach c,SS TT FF,$(ECO_BANK)/abstract/hau_bank_$(c).lib)
$(eval $(call stamp_rule,$(ECO_BANK)/abstract.sha,$(ECO_BANK)/final.odb $(FLOW_COMMON) flow/abstract.tcl constraints/hau_bank_func.sdc,))
$(ECO_BANK_VIEWS) &: $(ECO_BANK)/abstract.sha
	@echo "abstract: hau_bank, ECO"
	@mkdir -p $(ECO_BANK)/abstract
	@for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner $(eco_env) $(call run_layout,flow/abstract.tcl,$(ECO_BANK)/abstract/$$corner.log) || exit 1; \
	done
$(eval $(call stamp_rule,$(ECO_BANK)/mode_sdc.sha,$(ECO_BANK)/final.odb $(FLOW_COMMON) flow/mode_sdc.tcl constraints/hau_bank_shift.sdc,))
$(ECO_BANK)/final_shift.sdc: $(ECO_BANK)/mode_sdc.sha
	@$(eco_env) $(call run_layout,flow/mode_sdc.tcl,$(ECO_BANK)/mode_sdc.log)
eco-views: $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS) $(ECO_BANK)/final_shift.sdc
	@ls $^ $(ECO_BANK)/final.v $(ECO_BANK)/final.spef $(ECO_BANK)/final.sdc


# EQUIVALENCE
# The ECO's routed netlist against the patched RTL. Against the frozen RTL it must fail at the
# valid registers alone: eco-equivalence-frozen pairs it with release 1.2's routed netlist, which
# make equivalence proves equal to the frozen RTL, and passes when that proof fails at those
# registers and passes with their data inputs cut. eco-equivalence-frozen-rtl is the proof of
# eco-equivalence against the frozen RTL itself, which fails; it is run by hand for the record.
eco-equivalence: $(ECO_BANK)/final.odb $(ECO_RTL_FILES)
	@$(call run_equivalence_eco,hau_bank,$(ECO_BANK),$(ECO_BANK)/equivalence,$(ECO_RTL_FILES))
eco-equivalence-frozen: $(ECO_BANK)/final.odb $(B)/hau_bank/final.odb
	@$(call run_equivalence_eco_frozen,hau_bank,$(ECO_BANK),$(B)/hau_bank,$(ECO_BANK)/equivalence_frozen,$(ECO_REGISTERS))
# The release's own netlist in place of the ECO's differs nowhere, and the check must fail.
eco-equivalence-frozen-fault: $(B)/hau_bank/final.odb
	@if ( $(call run_equivalence_eco_frozen,hau_bank,$(B)/hau_bank,$(B)/hau_bank,$(ECO_BANK)/equivalence_frozen_fault,$(ECO_REGISTERS)) ) \
	    > $(ECO_BANK)/equivalence_frozen_fault.log 2>&1; then \
	  echo "$@: the unchanged netlist passed"; false; \
	elif grep -q 'the whole proof did not fail' $(ECO_BANK)/equivalence_frozen_fault.log; then \
	  echo "$@: caught, the unchanged netlist's proof did not fail"; \
	else \
	  echo "$@: failed otherwise, see $(ECO_BANK)/equivalence_frozen_fault.log"; false; \
	fi
eco-equivalence-frozen-rtl: $(ECO_BANK)/final.odb
	@$(call run_equivalence_eco,hau_bank,$(ECO_BANK),$(ECO_BANK)/equivalence_frozen_rtl,$(RTL_FILES))

# TOP WITH THE ECO'D BANK
# The top's stage stamps hash the partitions' views, so the ECO'd bank's would rebuild the top
# from its floorplan. The top's ECO starts from release 1.2's routed top instead: its layout is
# written out as it stands, its own wires are extracted and timed against the ECO'd bank's views,
# and its GDS is merged again with the ECO'd bank.
ECO_TOP := $(B)/hau_top_eco
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.wns.txt $(ECO_BANK)/final.gds $(ECO_BANK)/abstract/hau_bank.lef $(B)/hau_finish/final.gds flow/gds.py
	@echo "gds: hau_top with the ECO'd bank"
	@python3 flow/gds.py --def $(ECO_TOP)/final.def --top hau_top --tech $(GDS_TECH) \
	  --lef $(GDS_LEFS) $(ECO_BANK)/abstract/hau_bank.lef $(B)/hau_finish/abstract/hau_finish.lef \
	  --gds $(ECO_BANK)/final.gds $(B)/hau_finish/final.gds $(GDS_CELLS) --out $@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP)/gds.log; false; }

$(eval $(call stamp_rule,$(ECO_TOP)/timing.sha,$(B)/hau_top/final.odb $(ECO_BANK_VIEWS) $(call abstract_views,hau_finish) eco/top_timing.tcl $(FLOW_COMMON) $(call level_scripts,hau_top) constraints/hau_top_func.sdc,$(THREADS)))
$(ECO_TOP)/final.wns.txt: $(ECO_TOP)/timing.sha
	@echo "timing: hau_top with the ECO'd bank"
	@FLOW_BUILD=$(ECO_TOP) FLOW_LEVEL=hau_top FLOW_THREADS=$(THREADS) FLOW_PARTITIONS= ECO_BANK_VIEWS=$(ECO_BANK)/abstract \
	  ECO_TOP_START=$(B)/hau_top/final.odb $(call run_layout,eco/top_timing.tcl,$(ECO_TOP)/timing.log)
	@cat $@
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.wns.txt

# The sign-off command's [frozen] table of the top judges the netlist kinds only, since it refuses a
# DEF start that equals the final layout. The layout kinds (pins, pin order, outline, placement,
# base and signal layers) are held here: the ECO's DEF must equal release 1.2's byte for byte.
eco-top-frozen: $(ECO_TOP)/final.wns.txt
	@cmp $(B)/hau_top/final.def $(ECO_TOP)/final.def \
	  && echo "eco-top-frozen: the top's DEF equals release 1.2's, $$(sha256sum < $(ECO_TOP)/final.def | cut -c1-8)"
# One component of a copy is moved, and the check must fail.
eco-top-frozen-fault: $(ECO_TOP)/final.wns.txt
	@sed '0,/ PLACED ( [0-9]*/s//&0/' $(ECO_TOP)/final.def > $(ECO_TOP)/frozen_fault.def
	@if cmp -s $(B)/hau_top/final.def $(ECO_TOP)/frozen_fault.def; then \
	  echo "$@: the moved component passed"; false; \
	else echo "$@: caught, $$(cmp $(B)/hau_top/final.def $(ECO_TOP)/frozen_fault.def | head -1)"; fi

# OWN CHECKS ON RELEASE 1.3
# The project's checks read a level's build folder and the partitions' views under build/, so they
# run in a second root of the project whose build/ holds the ECO'd bank beside the release's finish
# partition and top, and whose rtl/ is the patched copy. Its signoff/ folder of runs holds the
# ECO configurations' whole runs.
ECO_ROOT := $(B)/release13/root
ECO_TREE := $(B)/release13/build
eco-checks-root:
	@rm -rf $(ECO_ROOT); mkdir -p $(ECO_ROOT) $(ECO_TREE)/signoff
	@for entry in Makefile constraints designs doc eco flow model scripts signoff tb tests tools; do \
	  ln -sfn $(CURDIR)/$$entry $(ECO_ROOT)/$$entry; \
	done
	@ln -sfn $(CURDIR)/$(ECO_SRC)/rtl $(ECO_ROOT)/rtl
	@ln -sfn $(CURDIR)/$(ECO_TREE) $(ECO_ROOT)/build
	@ln -sfn $(CURDIR)/$(ECO_BANK) $(ECO_TREE)/hau_bank
	@ln -sfn $(CURDIR)/$(B)/hau_finish $(ECO_TREE)/hau_finish
	@ln -sfn $(CURDIR)/$(B)/hau_top $(ECO_TREE)/hau_top
	@ln -sfn $(CURDIR)/$(B)/signoff/hau_bank-eco $(ECO_TREE)/signoff/hau_bank
	@ln -sfn $(CURDIR)/$(B)/signoff/hau_finish $(ECO_TREE)/signoff/hau_finish
	@ln -sfn $(CURDIR)/$(B)/signoff/hau_top-eco $(ECO_TREE)/signoff/hau_top

eco-checks: eco-checks-root
	@$(MAKE) --no-print-directory -C $(ECO_ROOT) B=build THREADS=$(THREADS) checks

# CONTINUOUS INTEGRATION OF THE ECO
# The patched copy's function checks beside the release's, and after the release's flow the ECO
# with its incremental route, the routed-layout checks of the ECO'd bank and of the top around it,
# and the proofs of the ECO's netlist.
ECO_LEVELS := hau_bank-eco hau_top-eco
define eco_function_level
function-$(1): $(ECO_SRC)/done
	signoff run signoff/$(1).toml --only $(SIGNOFF_FUNCTION) -j 4 --out $(B)/signoff/function-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_function_level,$(level))))
function: $(addprefix function-,$(ECO_LEVELS))

eco-layout-check-hau_bank: $(ECO_BANK)/final.gds $(ECO_BANK_VIEWS)
	@for mode in func shift; do \
	  CHECK_MODE=$$mode $(eco_env) $(call run_layout,flow/check_constraints.tcl,$(ECO_BANK)/check_constraints_$$mode.log) || exit 1; \
	  if grep -E 'STA-03(63|66)|not found|does nothing|^FAIL' $(ECO_BANK)/check_constraints_$$mode.log; then \
	    echo "eco-layout-check-hau_bank: constraints of $$mode"; exit 1; \
	  fi; \
	done
	signoff run signoff/hau_bank-eco.toml --only $(SIGNOFF_LAYOUT),placement,frozen,goals -j 4 --out $(B)/signoff/layout-hau_bank-eco
eco-layout-check-hau_top: $(ECO_TOP)/final.gds $(ECO_BANK_VIEWS) $(foreach p,$(PARTITIONS),$(call abstract_views,$(p)))
	signoff run signoff/hau_top-eco.toml --only $(SIGNOFF_LAYOUT),frozen -j 4 --out $(B)/signoff/layout-hau_top-eco
eco-layout-check: eco-layout-check-hau_bank eco-layout-check-hau_top eco-cells

ci-flow: eco-views eco-top eco-top-frozen eco-layout-check eco-equivalence eco-equivalence-frozen eco-equivalence-frozen-fault \
  eco-bench eco-mutants-new

# CELLS ADDED AND REMOVED BY KIND
eco-cells: $(ECO_BANK)/final.odb
	@python3 eco/added_cells.py $(B)/hau_bank/final.def $(ECO_BANK)/final.def | tee $(ECO_BANK)/cells.txt

# PATCHED BENCH AND MODEL
include eco/bench.mk
include eco/murphi.mk

# SIGN-OFF OF RELEASE 1.3
# The ECO'd bank and the finish partition side by side, then the top with the ECO'd bank, each in
# its default folder, where the top's run reads the partitions' reports.
signoff-hau_bank-eco: eco-views
	signoff run signoff/hau_bank-eco.toml -j $(SIGNOFF_JOBS) --record
signoff-hau_top-eco: signoff-partitions-eco eco-top
	signoff run signoff/hau_top-eco.toml -j $(SIGNOFF_JOBS) --record
signoff-partitions-eco: signoff-hau_bank-eco signoff-hau_finish
	@for run in hau_bank-eco hau_finish; do \
	  for file in report.json ir/VDD.voltage.csv ir/VSS.voltage.csv; do \
	    test -s $(B)/signoff/$$run/$$file || { echo "signoff: no $$file in the run of $$run"; exit 1; }; \
	  done; \
	done
.PHONY: signoff-hau_bank-eco signoff-hau_top-eco signoff-partitions-eco

# PICTURES OF THE ECO'D BANK
# The routed layout as the release's pictures show it, and the cells that the ECO added (red) and
# took out (blue) among the cells it left in place.
eco-pictures: $(ECO_BANK)/final.odb
	@QT_QPA_PLATFORM=offscreen FLOW_PARTITIONS= PICTURE_RESOLUTION=0.25 PICTURE_DEF=$(ECO_BANK)/final.def \
	  PICTURE_PNG=$(ECO_BANK)/final.png openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_BANK)/picture.log 2>&1
	@$(PYTHON_EXE) eco/picture.py --start $(B)/hau_bank/final.def --final $(ECO_BANK)/final.def \
	  --lef $(GDS_LEFS) --png $(ECO_BANK)/cells.png
	@ls $(ECO_BANK)/final.png $(ECO_BANK)/cells.png
.PHONY: eco-pictures
