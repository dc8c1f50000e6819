include tools/checks.mk

CHECKS := $(B)/checks
CHECK_LEVEL_STAGES ?= final route cts place
CHECK_CHECKS := flat-timing clock-tree cell-mix four-state scan-shift latency

.PHONY: checks checks-faults $(addprefix check-,$(CHECK_CHECKS)) $(addsuffix -fault,$(addprefix check-,$(CHECK_CHECKS)))

# LEVEL DATABASES
# Each check reads the latest stage that a level has reached and never runs the flow itself. A
# stamp holds the hash of what a check reads, so its outputs are remade when that content changes.
check_db = $(or $(firstword $(foreach stage,$(CHECK_LEVEL_STAGES),$(wildcard $(B)/$(1)/$(stage).odb))),$(B)/$(1)/place.odb)
check_env = FLOW_BUILD=$(B)/$(1) FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_PARTITIONS="$(if $(filter hau_top,$(1)),$(PARTITIONS))"

# $(call check_stamp,STAMP,FILES)
define check_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; echo "FAIL missing $(2)"; false; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach level,$(LEVELS),$(eval $(call check_stamp,$(CHECKS)/stamps/$(level).db.sha,$(call check_db,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call check_stamp,$(CHECKS)/stamps/$(level).synth.sha,$(B)/$(level)/synth/synth.v)))
CHECK_DB_STAMPS := $(foreach level,$(LEVELS),$(CHECKS)/stamps/$(level).db.sha)

# $(call check_report,REPORT,LOG,COMMAND): runs COMMAND and prints its report; a run that
# leaves no report fails, whatever its status
define check_report
rm -f $(1); $(3); status=$$?; \
if [ -s $(1) ]; then grep -E '^(FAIL|pass)' $(1); else echo "FAIL no report from $(notdir $(1)), see $(2)"; status=1; fi; \
[ $$status -eq 0 ]
endef

# LEVEL VIEWS
# Netlist and parasitics of each level, for flat timing and the scan shift.
define check_views_level
$(CHECKS)/views/$(1).v $(CHECKS)/views/$(1).spef $(CHECKS)/views/$(1).source &: $(CHECKS)/stamps/$(1).db.sha scripts/level_views.tcl
	@mkdir -p $(CHECKS)/views
	@$(call check_env,$(1)) CHECK_DB=$(call check_db,$(1)) CHECK_OUT=$(CHECKS)/views/$(1) \
	  $(call run_check_script,scripts/level_views.tcl,$(CHECKS)/views/$(1).log) \
	  || { grep -E 'ERROR|Error' $(CHECKS)/views/$(1).log | tail -3; false; }
endef
$(foreach level,$(LEVELS),$(eval $(call check_views_level,$(level))))
CHECK_VIEWS := $(foreach level,$(LEVELS),$(addprefix $(CHECKS)/views/$(level),.v .spef .source))

# FLAT TIMING
# Every level's netlist and parasitics under the top's constraints, in both modes at SS and FF.
flat_env = CHECK_VIEWS=$(1) FLOW_BUILD=$(CHECKS)/flat FLOW_LEVEL=hau_top FLOW_THREADS=$(THREADS) FLOW_PARTITIONS=

check-flat-timing: $(CHECK_VIEWS)
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    run=$(CHECKS)/flat/$${mode}_$$corner; \
	    $(call check_report,$$run.txt,$$run.log,$(call flat_env,$(CHECKS)/views) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      CHECK_REPORT=$$run.txt $(call run_check_script,scripts/flat_timing.tcl,$$run.log)) || failed=1; \
	  done; \
	done; \
	head -3 $(CHECKS)/flat/func_SS.txt > $(CHECKS)/flat_timing.txt; \
	cat $(CHECKS)/flat/*_??.txt | grep -E '^(FAIL|pass)' >> $(CHECKS)/flat_timing.txt; \
	test $$failed = 0

# The finish partition's wires are made twenty times heavier, so setup at FF, which has
# margin, must fail.
check-flat-timing-fault: $(CHECK_VIEWS)
	@rm -rf $(CHECKS)/fault/flat; mkdir -p $(CHECKS)/fault/flat/views
	@for file in $(CHECK_VIEWS); do ln -s $(abspath $$file) $(CHECKS)/fault/flat/views/; done
	@rm $(CHECKS)/fault/flat/views/hau_finish.spef
	@awk '/^\*CAP/ { heavy = 1; print; next } /^\*(RES|END)/ { heavy = 0 } \
	  heavy && NF >= 3 { $$NF = $$NF * 20 } { print }' $(CHECKS)/views/hau_finish.spef > $(CHECKS)/fault/flat/views/hau_finish.spef
	@if $(call flat_env,$(CHECKS)/fault/flat/views) CHECK_MODE=func CHECK_CORNER=FF CHECK_REPORT=$(CHECKS)/fault/flat/func_FF.txt \
	    $(call run_check_script,scripts/flat_timing.tcl,$(CHECKS)/fault/flat/func_FF.log); then \
	  echo "check-flat-timing-fault: the heavy wires passed"; false; \
	elif grep -q '^FAIL func FF setup' $(CHECKS)/fault/flat/func_FF.txt; then \
	  echo "check-flat-timing-fault: caught, $$(grep '^FAIL func FF setup' $(CHECKS)/fault/flat/func_FF.txt)"; \
	else \
	  echo "check-flat-timing-fault: failed without the setup finding, see $(CHECKS)/fault/flat/func_FF.log"; false; \
	fi

# CLOCK TREE
check-clock-tree: $(CHECK_VIEWS)
	@mkdir -p $(CHECKS)/clock
	@failed=0; \
	for corner in SS FF; do \
	  run=$(CHECKS)/clock/$$corner; \
	  $(call check_report,$$run.txt,$$run.log,$(call flat_env,$(CHECKS)/views) CHECK_MODE=func CHECK_CORNER=$$corner \
	    CHECK_REPORT=$$run.txt $(call run_check_script,scripts/clock_tree.tcl,$$run.log)) || failed=1; \
	done; \
	cat $(CHECKS)/clock/SS.txt $(CHECKS)/clock/FF.txt > $(CHECKS)/clock_tree.txt; \
	test $$failed = 0

# The first scan flop of the bank netlist loses its clock, so every copy of the bank adds one
# sink without a clock to those of the unchanged design.
check-clock-tree-fault: $(CHECK_VIEWS)
	@rm -rf $(CHECKS)/fault/clock; mkdir -p $(CHECKS)/fault/clock/views
	@for file in $(CHECK_VIEWS); do ln -s $(abspath $$file) $(CHECKS)/fault/clock/views/; done
	@rm $(CHECKS)/fault/clock/views/hau_bank.v
	@sed "0,/^\( SDFH[^(]*\)(\.CLK([^)]*),/s//\1(.CLK(1'b0),/" $(CHECKS)/views/hau_bank.v > $(CHECKS)/fault/clock/views/hau_bank.v
	@! cmp -s $(CHECKS)/views/hau_bank.v $(CHECKS)/fault/clock/views/hau_bank.v || { echo "check-clock-tree-fault: nothing planted"; false; }
	@for run in "views baseline" "fault/clock/views fault"; do \
	  set -- $$run; \
	  $(call flat_env,$(CHECKS)/$$1) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(CHECKS)/fault/clock/$$2.txt \
	    $(call run_check_script,scripts/clock_tree.tcl,$(CHECKS)/fault/clock/$$2.log); \
	done; \
	count() { sed -n 's/^FAIL SS \([0-9]*\) sinks without a clock.*/\1/p' $$1 | grep . || echo 0; }; \
	before=$$(count $(CHECKS)/fault/clock/baseline.txt); after=$$(count $(CHECKS)/fault/clock/fault.txt); \
	if [ $$after -eq $$((before + 4)) ]; then \
	  echo "check-clock-tree-fault: caught, sinks without a clock went from $$before to $$after"; \
	else \
	  echo "check-clock-tree-fault: sinks without a clock went from $$before to $$after, not by the four planted"; false; \
	fi

# CELL MIX
# Hold-buffer area, SLVT share and utilization, level by level.
check-cell-mix: $(CHECK_DB_STAMPS)
	@mkdir -p $(CHECKS)/cells
	@failed=0; \
	for level in $(LEVELS); do \
	  case $$level in \
	    hau_bank) db=$(call check_db,hau_bank); partitions= ;; \
	    hau_finish) db=$(call check_db,hau_finish); partitions= ;; \
	    hau_top) db=$(call check_db,hau_top); partitions="$(PARTITIONS)" ;; \
	  esac; \
	  run=$(CHECKS)/cells/$$level; \
	  $(call check_report,$$run.txt,$$run.log,FLOW_BUILD=$(B)/$$level FLOW_LEVEL=$$level FLOW_THREADS=$(THREADS) \
	    FLOW_PARTITIONS="$$partitions" CHECK_DB=$$db CHECK_REPORT=$$run.txt \
	    $(call run_check_script,scripts/cell_mix.tcl,$$run.log)) || failed=1; \
	done; \
	cat $(foreach level,$(LEVELS),$(CHECKS)/cells/$(level).txt) > $(CHECKS)/cell_mix.txt; \
	awk -v banks=$(words $(filter u_bank%,$(IR_PARTITIONS))) \
	  '/ hold buffers / { match($$0, /, [0-9.]+ of [0-9.]+ um2/); split(substr($$0, RSTART + 2, RLENGTH - 6), part, " of "); \
	    copies = ($$2 == "hau_bank") ? banks : 1; hold += copies * part[1]; area += copies * part[2]; levels++ } \
	  END { if (levels != 3 || area == 0) { print "FAIL whole design hold buffers: not every level reported"; exit 1 } \
	    printf "%s whole design hold buffers %.2f%% of cell area (%.1f of %.1f um2, the bank counted %d times; limit under 7%%)\n", \
	      (100 * hold / area < 7 ? "pass" : "FAIL"), 100 * hold / area, hold, area, banks }' \
	  $(CHECKS)/cell_mix.txt > $(CHECKS)/cells/whole.txt || failed=1; \
	cat $(CHECKS)/cells/whole.txt | tee -a $(CHECKS)/cell_mix.txt; \
	grep -q '^FAIL' $(CHECKS)/cells/whole.txt && failed=1; \
	test $$failed = 0

# Every LVT cell of the bank's DEF becomes its SLVT twin.
check-cell-mix-fault: $(CHECKS)/stamps/hau_bank.db.sha
	@rm -rf $(CHECKS)/fault/cells; mkdir -p $(CHECKS)/fault/cells
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(basename $(call check_db,hau_bank)).def > $(CHECKS)/fault/cells/hau_bank.def
	@if $(call check_env,hau_bank) CHECK_DB=$(CHECKS)/fault/cells/hau_bank.def CHECK_REPORT=$(CHECKS)/fault/cells/hau_bank.txt \
	    $(call run_check_script,scripts/cell_mix.tcl,$(CHECKS)/fault/cells/hau_bank.log); then \
	  echo "check-cell-mix-fault: the SLVT bank passed"; false; \
	elif grep -q '^FAIL hau_bank SLVT' $(CHECKS)/fault/cells/hau_bank.txt; then \
	  echo "check-cell-mix-fault: caught, $$(grep '^FAIL hau_bank SLVT' $(CHECKS)/fault/cells/hau_bank.txt)"; \
	else \
	  echo "check-cell-mix-fault: failed without the SLVT finding, see $(CHECKS)/fault/cells/hau_bank.log"; false; \
	fi

# CELL MODELS
# The kit ships its cell models with the RVT suffix only; the netlists use LVT and SLVT cells.
CHECK_CELL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
define check_cell_model
$(CHECKS)/cells/models/$(1)_$(2).v: $(KIT)/verilog/stdcell/$(if $(filter empty,$(1)),empty.v,asap7sc7p5t_$(1).v)
	@mkdir -p $$(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(2)/g' $$< > $$@
CHECK_CELL_MODELS += $(CHECKS)/cells/models/$(1)_$(2).v
endef
CHECK_CELL_MODELS :=
$(foreach flavour,L SL,$(foreach group,$(CHECK_CELL_GROUPS) empty,$(eval $(call check_cell_model,$(group),$(flavour)))))

# FOUR-STATE RESET
# The top's RTL, then the synthesized netlists of all levels, from X through reset with the ports
# idle; every control output must be known from the release on.
CHECK_MODEL_FILES = $(sort $(wildcard rtl/models/*.sv))
CHECK_SYNTH_NETLISTS = $(foreach level,$(LEVELS),$(B)/$(level)/synth/synth.v)
CHECK_SYNTH_STAMPS = $(foreach level,$(LEVELS),$(CHECKS)/stamps/$(level).synth.sha)

$(CHECKS)/four_state/rtl.f: $(RTL_FILES) $(CHECK_MODEL_FILES) $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(CHECK_MODEL_FILES) $(CHECKS)/cells/models/SEQ_RVT_TT_220101_L.v scripts/reset_tb.sv > $@

$(CHECKS)/four_state/netlist.f: $(CHECK_SYNTH_STAMPS) $(CHECK_MODEL_FILES) $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_MODEL_FILES) $(CHECK_SYNTH_NETLISTS) rtl/hau_pkg.sv scripts/reset_tb.sv > $@

check-four-state: $(CHECKS)/four_state/rtl.f $(CHECKS)/four_state/netlist.f
	@for view in rtl netlist; do \
	  options=; [ $$view = netlist ] && options="$(GATE_SIM_OPTIONS)"; \
	  log=$(CHECKS)/four_state/$$view.log; \
	  $(call run_four_state,$(CHECKS)/four_state/$$view.f,checks_reset_tb,$$log,$$options); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS' $$log; then \
	    echo "pass four-state $$view: $$(grep '^FOURSTATE' $$log)"; \
	  else \
	    echo "FAIL four-state $$view: $$(grep -E '^(FOURSTATE|UNKNOWN)' $$log | head -3) (see $$log)"; \
	  fi; \
	done | tee $(CHECKS)/four_state.txt; \
	! grep -q '^FAIL' $(CHECKS)/four_state.txt

# The reset of the top's fill credit counter is taken out of a copy of the RTL.
check-four-state-fault: $(CHECKS)/four_state/rtl.f
	@rm -rf $(CHECKS)/fault/four_state; mkdir -p $(CHECKS)/fault/four_state/rtl
	@cp $(RTL_FILES) $(CHECKS)/fault/four_state/rtl/
	@sed -i "0,/owed <= OWED_W'(FILL_CREDITS);/{//d}" $(CHECKS)/fault/four_state/rtl/hau_top_fill.sv
	@! cmp -s rtl/hau_top_fill.sv $(CHECKS)/fault/four_state/rtl/hau_top_fill.sv || { echo "check-four-state-fault: nothing planted"; false; }
	@sed 's#^rtl/hau#$(CHECKS)/fault/four_state/rtl/hau#' $(CHECKS)/four_state/rtl.f > $(CHECKS)/fault/four_state/rtl.f
	@log=$(CHECKS)/fault/four_state/rtl.log; \
	if $(call run_four_state,$(CHECKS)/fault/four_state/rtl.f,checks_reset_tb,$$log,); then \
	  echo "check-four-state-fault: the unreset counter passed"; false; \
	elif grep -q '^UNKNOWN.* fill_credit' $$log; then \
	  echo "check-four-state-fault: caught, $$(grep -m1 '^UNKNOWN' $$log)"; \
	else \
	  echo "check-four-state-fault: failed without naming fill_credit, see $$log"; false; \
	fi

# SCAN SHIFT
# Chains are traced in each level's database, partitions first, and the stitched top netlist
# shifts a pattern through every chain of every level.
define check_chains_level
$(CHECKS)/scan/$(1).chains: $(CHECKS)/stamps/$(1).db.sha scripts/scan_trace.tcl $(if $(filter hau_top,$(1)),$(foreach partition,$(PARTITIONS),$(CHECKS)/scan/$(partition).chains))
	@mkdir -p $(CHECKS)/scan
	@$(call check_env,$(1)) CHECK_DB=$(call check_db,$(1)) CHECK_OUT=$$@.new \
	  $(call run_check_script,scripts/scan_trace.tcl,$(CHECKS)/scan/$(1).trace.log); status=$$$$?; \
	  grep -E '^(FAIL|$(1) scan chains)' $(CHECKS)/scan/$(1).trace.log; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call check_chains_level,$(level))))

$(CHECKS)/scan/chains.svh: $(CHECKS)/scan/hau_top.chains
	@{ echo '// Generated by scripts/checks.mk from the scan trace of the stitched databases.'; \
	  awk '{ length_list = length_list sep $$2; inverted_list = inverted_list sep $$3; sep = ", " } \
	    END { print "localparam int CHAIN_LENGTH [SCAN_CHAINS] = '"'"'{" length_list "};"; \
	          print "localparam bit CHAIN_INVERTED [SCAN_CHAINS] = '"'"'{" inverted_list "};" }' $<; } > $@

CHECK_SCAN_NETLISTS = $(foreach level,$(LEVELS),$(CHECKS)/views/$(level).v)
$(CHECKS)/scan/netlist.f: $(CHECK_SCAN_NETLISTS) $(CHECK_MODEL_FILES) $(CHECK_CELL_MODELS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_CELL_MODELS) $(CHECK_MODEL_FILES) $(CHECK_SCAN_NETLISTS) rtl/hau_pkg.sv scripts/scan_tb.sv > $@

check-scan-shift: $(CHECKS)/scan/netlist.f $(CHECKS)/scan/chains.svh
	@log=$(CHECKS)/scan/shift.log; \
	$(call run_four_state,$(CHECKS)/scan/netlist.f,checks_scan_tb,$$log,+incdir+$(CHECKS)/scan $(GATE_SIM_OPTIONS)); status=$$?; \
	{ for level in $(LEVELS); do grep -E "^$$level scan chains" $(CHECKS)/scan/$$level.trace.log; done; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $$log; then \
	    echo "pass scan shift: $$(grep '^SCAN PASS' $$log)"; \
	  else \
	    echo "FAIL scan shift: $$(grep -E '^SCAN' $$log | tail -1) (see $$log)"; \
	  fi; } | tee $(CHECKS)/scan_shift.txt; \
	! grep -q '^FAIL' $(CHECKS)/scan_shift.txt

# The scan input of the first stitched flop in a copy of the finish netlist is tied low. The cut
# chain must fail where the unchanged netlist passes.
check-scan-shift-fault: $(CHECKS)/scan/netlist.f $(CHECKS)/scan/chains.svh
	@rm -rf $(CHECKS)/fault/scan; mkdir -p $(CHECKS)/fault/scan
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS)/views/hau_finish.v > $(CHECKS)/fault/scan/hau_finish.v
	@! cmp -s $(CHECKS)/views/hau_finish.v $(CHECKS)/fault/scan/hau_finish.v || { echo "check-scan-shift-fault: nothing planted"; false; }
	@sed 's#^$(CHECKS)/views/hau_finish.v#$(CHECKS)/fault/scan/hau_finish.v#' $(CHECKS)/scan/netlist.f > $(CHECKS)/fault/scan/netlist.f
	@for run in scan/netlist fault/scan/netlist; do \
	  $(call run_four_state,$(CHECKS)/$$run.f,checks_scan_tb,$(CHECKS)/$$run.log,+incdir+$(CHECKS)/scan $(GATE_SIM_OPTIONS)); \
	done; \
	for run in scan/netlist fault/scan/netlist; do \
	  sed -n 's/^SCAN chain \([0-9]*\) FAIL.*/\1/p' $(CHECKS)/$$run.log | sort > $(CHECKS)/$$run.failing; \
	done; \
	new=$$(comm -13 $(CHECKS)/scan/netlist.failing $(CHECKS)/fault/scan/netlist.failing | tr '\n' ' '); \
	if [ -n "$$new" ]; then \
	  echo "check-scan-shift-fault: caught, chains failing only with the cut: $$new"; \
	else \
	  echo "check-scan-shift-fault: the cut chain passed, see $(CHECKS)/fault/scan/netlist.log"; false; \
	fi

# LATENCY
# The latency bench measures the three fixed latencies against the specification's limits.
check-latency:
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory latency > $(CHECKS)/latency.txt 2>&1; status=$$?; \
	cat $(CHECKS)/latency.txt; \
	if [ $$status -ne 0 ] || ! grep -q '^LATENCY PASS' $(CHECKS)/latency.txt; then echo "FAIL latency"; false; fi

# A copy of the top delays the hit bus into u_bank1 by two more registers, so the intake to far
# queue latency goes over its limit of 4.
CHECK_LATENCY_FAULT := $(CHECKS)/fault/latency
check-latency-fault: $(TB_CELLS)
	@rm -rf $(CHECK_LATENCY_FAULT); mkdir -p $(CHECK_LATENCY_FAULT)/rtl
	@cp $(TB_RTL) $(CHECK_LATENCY_FAULT)/rtl/
	@sed -i -e 's/^\(  logic \[HITBUS_W-1:0\] hit_bank0_to_bank1;\)$$/\1\n  logic [1:0][HITBUS_W-1:0] hit_late;\n  always_ff @(posedge clk) hit_late <= {hit_late[0], hit_bank0_to_bank1};/' \
	  -e 's/\(\.hit_w_in *\)(hit_bank0_to_bank1)/\1(hit_late[1])/' $(CHECK_LATENCY_FAULT)/rtl/hau_top.sv
	@[ $$(diff rtl/hau_top.sv $(CHECK_LATENCY_FAULT)/rtl/hau_top.sv | grep -c '^>') -eq 3 ] || { echo "check-latency-fault: nothing planted"; false; }
	@$(TB_VERILATOR) --top-module hau_latency_tb $(addprefix $(CHECK_LATENCY_FAULT)/rtl/,$(notdir $(TB_RTL))) $(TB_CELLS) \
	  $(TB_COMMON) tb/hau_latency_tb.sv -Mdir $(CHECK_LATENCY_FAULT)/obj -o sim > $(CHECK_LATENCY_FAULT)/build.log 2>&1 \
	  || { tail -5 $(CHECK_LATENCY_FAULT)/build.log; false; }
	@log=$(CHECK_LATENCY_FAULT)/run.log; \
	timeout 60 $(CHECK_LATENCY_FAULT)/obj/sim +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	if grep -q '^LATENCY PASS' $$log; then \
	  echo "check-latency-fault: the slow hit bus passed"; false; \
	elif grep -q '^LATENCY FAIL' $$log; then \
	  echo "check-latency-fault: caught, $$(grep -m1 '^LATENCY' $$log)"; \
	else \
	  echo "check-latency-fault: no verdict, see $$log"; false; \
	fi

# MODULE AREA
# Cells and cell area of every level by RTL module, synthesized and routed, against the plan. It is
# a report, not one of the checks, and fails on an input it can't read or on cells that it can't
# place in a module.
MODULE_AREA_LEFS = $(GDS_LEFS) $(foreach p,$(PARTITIONS),$(B)/$(p)/abstract/$(p).lef)
.PHONY: module-area

module-area:
	@mkdir -p $(CHECKS)
	@python3 scripts/module_area.py --build $(B) $(addprefix --level ,$(LEVELS)) $(addprefix --lef ,$(MODULE_AREA_LEFS)) \
	  > $(CHECKS)/module_area.txt; status=$$?; \
	  if [ -s $(CHECKS)/module_area.txt ]; then cat $(CHECKS)/module_area.txt; else rm -f $(CHECKS)/module_area.txt; fi; \
	  exit $$status

# REPAIR BUFFERS
# The finish partition's layout repair buffers by the repair and the stage that made them and by
# the nets they drive. A report, not one of the checks; it fails on a stage it can't read or a
# cell it can't class.
.PHONY: repair-buffers
repair-buffers:
	@mkdir -p $(CHECKS)
	@$(call check_env,hau_finish) CHECK_REPORT=$(CHECKS)/repair_buffers.txt \
	  $(call run_check_script,scripts/repair_buffers.tcl,$(CHECKS)/repair_buffers.log); status=$$?; \
	  if [ -s $(CHECKS)/repair_buffers.txt ]; then cat $(CHECKS)/repair_buffers.txt; else grep FAIL $(CHECKS)/repair_buffers.log; fi; \
	  exit $$status

# ALL CHECKS
# Every check runs even after one fails; the summary lists each one's verdict.
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/summary.txt; \
	for check in $(CHECK_CHECKS); do \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check; then verdict=pass; else verdict=FAIL; fi; \
	  echo "$$verdict $$check" >> $(CHECKS)/summary.txt; \
	done; \
	echo; cat $(CHECKS)/summary.txt; \
	! grep -q '^FAIL' $(CHECKS)/summary.txt

checks-faults:
	@failed=0; \
	for check in $(CHECK_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check-fault || failed=1; \
	done; \
	test $$failed = 0

# BUS BUDGETS
# The worst path of every hop of every bus, timed flat and split at the partition pins against
# the port budgets: setup at SS and FF, hold at FF.
CHECK_CHECKS += bus-budget
.PHONY: check-bus-budget check-bus-budget-fault

check-bus-budget: $(CHECK_VIEWS)
	@mkdir -p $(CHECKS)/bus
	@failed=0; \
	for corner in SS FF; do \
	  run=$(CHECKS)/bus/$$corner; \
	  $(call check_report,$$run.txt,$$run.log,$(call flat_env,$(CHECKS)/views) CHECK_MODE=func CHECK_CORNER=$$corner \
	    CHECK_REPORT=$$run.txt $(call run_check_script,scripts/bus_budget.tcl,$$run.log)) || failed=1; \
	done; \
	cat $(CHECKS)/bus/SS.txt $(CHECKS)/bus/FF.txt > $(CHECKS)/bus/bus_budget.txt; \
	test $$failed = 0

# The top's wires of the result of u_bank1, which crosses its channel without a repeater, get forty
# times their resistance and capacitance, so that hop's channel must go over its budget at SS.
check-bus-budget-fault: $(CHECK_VIEWS)
	@rm -rf $(CHECKS)/fault/bus; mkdir -p $(CHECKS)/fault/bus/views
	@for file in $(CHECK_VIEWS); do ln -s "$$(realpath -s $$file)" $(CHECKS)/fault/bus/views/; done
	@rm $(CHECKS)/fault/bus/views/hau_top.spef
	@awk -v factor=40 '$$1 ~ /^\*[0-9]+$$/ && $$2 == "u_bank1" { bank = $$1 } \
	  /^\*D_NET/ { count = 0; heavy = 0 } \
	  /^\*D_NET/, /^\*END/ { \
	    block[++count] = $$0; \
	    if ($$1 == "*I" && index($$2, bank ":res_e_own_out[") == 1) heavy = 1; \
	    if ($$1 != "*END") next; \
	    part = ""; \
	    for (i = 1; i <= count; i++) { \
	      $$0 = block[i]; \
	      if ($$1 ~ /^\*(CONN|CAP|RES)$$/) part = $$1; \
	      if (heavy && ($$1 == "*D_NET" || (part ~ /CAP|RES/ && NF >= 3))) $$NF = $$NF * factor; \
	      print; \
	    } \
	    next; \
	  } \
	  { print }' $(CHECKS)/views/hau_top.spef > $(CHECKS)/fault/bus/views/hau_top.spef
	@! cmp -s $(CHECKS)/views/hau_top.spef $(CHECKS)/fault/bus/views/hau_top.spef || { echo "check-bus-budget-fault: nothing planted"; false; }
	@report=$(CHECKS)/fault/bus/SS.txt; finding='^FAIL SS setup result of u_bank1: u_bank1 to u_finish, channel'; \
	if $(call flat_env,$(CHECKS)/fault/bus/views) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$$report \
	    $(call run_check_script,scripts/bus_budget.tcl,$(CHECKS)/fault/bus/SS.log); then \
	  echo "check-bus-budget-fault: the heavy wires passed"; false; \
	elif grep -q "$$finding" $$report; then \
	  echo "check-bus-budget-fault: caught, $$(grep "$$finding" $$report)"; \
	else \
	  echo "check-bus-budget-fault: failed without the channel finding, see $(CHECKS)/fault/bus/SS.log"; false; \
	fi

# FLOW BUDGETS
# The top's flow budgets, one per partition pin, against their derivation from the bank's side at
# each port of the top's own hops (scripts/partition_sides.tcl, on the bank's routed database).
# make flow-budgets writes the budgets anew from those sides; the top is then built again.
CHECK_CHECKS += flow-budget
.PHONY: check-flow-budget check-flow-budget-fault flow-budgets
FLOW_BUDGET_SETUP := flow/hau_top/flow_budgets.tcl
FLOW_BUDGET_SIDES := $(CHECKS)/flow_budget/hau_bank_sides.txt
flow_budget = python3 scripts/flow_budget.py --report $(FLOW_BUDGET_SIDES) --setup $(1)

# The sides take seconds, so they are taken anew at every call.
$(FLOW_BUDGET_SIDES): $(CHECKS)/stamps/hau_bank.db.sha FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(call check_env,hau_bank) CHECK_REPORT=$@.new $(call run_check_script,scripts/partition_sides.tcl,$(CHECKS)/flow_budget/hau_bank_sides.log) \
	  && mv $@.new $@ \
	  || { grep -hE '^FAIL' $@.new 2>/dev/null; grep -E 'ERROR|Error' $(CHECKS)/flow_budget/hau_bank_sides.log | tail -3; \
	       echo "FAIL the bank's sides, see $(CHECKS)/flow_budget/hau_bank_sides.log"; false; }

check-flow-budget: $(FLOW_BUDGET_SIDES)
	@mkdir -p $(CHECKS)
	@$(call flow_budget,$(FLOW_BUDGET_SETUP)) > $(CHECKS)/flow_budget.txt; status=$$?; cat $(CHECKS)/flow_budget.txt; exit $$status

flow-budgets: $(FLOW_BUDGET_SIDES)
	@python3 scripts/flow_budget.py --report $(FLOW_BUDGET_SIDES) --write $(FLOW_BUDGET_SETUP) \
	  --source "the bank's routed database built at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints || echo ' with uncommitted changes')"

# A copy of the budgets raises the first pin of the hit bus into u_bank0 by 20 ps. That pin's group
# must fail on that pin's figure, and every other verdict must read as with the unchanged budgets.
CHECK_FLOW_BUDGET_FAULT := $(CHECKS)/fault/flow_budget
check-flow-budget-fault: $(FLOW_BUDGET_SIDES)
	@rm -rf $(CHECK_FLOW_BUDGET_FAULT); mkdir -p $(CHECK_FLOW_BUDGET_FAULT)
	@awk '!done && $$1 ~ /^\{u_bank0\/hit_w_in\[[0-9]+\]\}$$/ && NF == 2 { $$2 += 20; $$0 = "  " $$0; done = 1 } { print }' \
	  $(FLOW_BUDGET_SETUP) > $(CHECK_FLOW_BUDGET_FAULT)/budgets.tcl
	@[ $$(diff $(FLOW_BUDGET_SETUP) $(CHECK_FLOW_BUDGET_FAULT)/budgets.tcl | grep -c '^>') -eq 1 ] || { echo "check-flow-budget-fault: nothing planted"; false; }
	@fault=$(CHECK_FLOW_BUDGET_FAULT); \
	planted=$$(diff $(FLOW_BUDGET_SETUP) $$fault/budgets.tcl | grep '^>' | awk '{ print $$2, $$3 }' | tr -d '{}'); \
	pin=$${planted% *}; figure=$${planted#* }; \
	$(call flow_budget,$(FLOW_BUDGET_SETUP)) > $$fault/baseline.txt; \
	if $(call flow_budget,$$fault/budgets.tcl) > $$fault/fault.txt; then \
	  echo "check-flow-budget-fault: the raised figure passed"; false; \
	else \
	  for run in baseline fault; do grep -E '^(pass|FAIL)' $$fault/$$run.txt > $$fault/$$run.verdicts; done; \
	  changed=$$(diff $$fault/baseline.verdicts $$fault/fault.verdicts | grep '^>'); \
	  if [ $$(echo "$$changed" | grep -c .) -eq 1 ] && echo "$$changed" | grep -qF '> FAIL flow budget u_bank0/hit_w_in[*]: 1 of ' \
	      && grep -qF "  $$pin: $$figure ps in the settings, derived " $$fault/fault.txt; then \
	    echo "check-flow-budget-fault: caught, $${changed#> }; $$(grep -F "  $$pin: " $$fault/fault.txt | sed 's/^ *//')"; \
	  else \
	    echo "check-flow-budget-fault: failed without the raised figure's finding, see $$fault/fault.txt"; false; \
	  fi; \
	fi

# STATIC DROP ACROSS LEVELS
# The top's sign-off run loads each partition as one sink at the centre of its pins, so the drop
# from the bumps to a partition's cells is taken in two parts: the worst at the top's own cells
# in that run and the worst of each partition in its own run. It reads the runs of make signoff.
CHECK_CHECKS += ir-budget
.PHONY: check-ir-budget check-ir-budget-fault
SIGNOFF_RUNS := $(B)/signoff
IR_PARTITIONS := u_bank0=hau_bank u_bank1=hau_bank u_bank2=hau_bank u_bank3=hau_bank u_finish=hau_finish
ir_budget = python3 scripts/ir_budget.py --top $(1)/hau_top \
  $(foreach item,$(IR_PARTITIONS),--partition $(word 1,$(subst =, ,$(item)))=$(SIGNOFF_RUNS)/$(word 2,$(subst =, ,$(item))))

check-ir-budget:
	@mkdir -p $(CHECKS)
	@$(call ir_budget,$(SIGNOFF_RUNS)) > $(CHECKS)/ir_budget.txt; status=$$?; cat $(CHECKS)/ir_budget.txt; exit $$status

# A copy of the top's run in which the finish partition was loaded with 0 W, as a top run made
# before the partitions' runs was, must fail.
check-ir-budget-fault:
	@rm -rf $(CHECKS)/fault/ir; mkdir -p $(CHECKS)/fault/ir/hau_top/ir
	@cp $(SIGNOFF_RUNS)/hau_top/ir/*.log $(SIGNOFF_RUNS)/hau_top/ir/*.voltage.csv $(CHECKS)/fault/ir/hau_top/ir/
	@for rail in VDD VSS; do \
	  sed 's/"u_finish" "[^"]*"/"u_finish" "0.0"/' $(SIGNOFF_RUNS)/hau_top/ir/$$rail.tcl > $(CHECKS)/fault/ir/hau_top/ir/$$rail.tcl; \
	done
	@if $(call ir_budget,$(CHECKS)/fault/ir) > $(CHECKS)/fault/ir/report.txt; then \
	  echo "check-ir-budget-fault: the unloaded partition passed"; false; \
	elif grep -q "^FAIL ir budget VDD: the top's run put no power on u_finish" $(CHECKS)/fault/ir/report.txt; then \
	  echo "check-ir-budget-fault: caught, $$(head -1 $(CHECKS)/fault/ir/report.txt)"; \
	else \
	  echo "check-ir-budget-fault: failed without naming u_finish, see $(CHECKS)/fault/ir/report.txt"; false; \
	fi
