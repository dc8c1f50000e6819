# RELEASE 1.3 BENCH
# The patched bench runs the patched copy's RTL and cases, from the project's root like the
# sign-off command. The locked bench and cases run once more on the patched bank (E1), and the new
# logic is mutated by hand to see that the patched bench catches each mistake.
ECO_TB := $(ECO)/tb
ECO_TB_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TB_RTL))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_CELLS) $(TB_COMMON) tb/hau_tb.sv)
ECO_TB_RUNS := test=workload test=gathered test=misses test=config test=invalidate test=reset \
  test=backpressure test=taper test=special test=lanes test=random,seed=1 test=random,seed=2

.PHONY: eco-bench eco-model-test eco-locked-runs eco-mutants-new

# $(call eco_bench_runs,SIMULATOR,RUNS,LOG_FOLDER,PLUSARGS[,SECONDS]): one line a run, pass or
# FAIL with the first error of its log
define eco_bench_runs
for run in $(2); do \
  log=$(3)/run.$$run.log; \
  args=$$(echo +$$run | sed 's/,/ +/g'); \
  timeout $(or $(5),60) $(1) $$args $(4) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
  status=$$?; \
  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
    echo "pass  $$run $$(grep '^FIGURE' $$log)"; \
  else \
    first=$$(grep -m1 -E '^ERROR|%Error|BENCH FAIL' $$log); \
    echo "FAIL  $$run: $${first:-exit $$status without a verdict} (see $$log)"; \
  fi; \
done
endef

# PATCHED BENCH ON THE PATCHED COPY
$(ECO_TB)/bench/sim: $(ECO_SRC)/done
	@mkdir -p $(ECO_TB)
	@$(TB_VERILATOR) --top-module hau_tb $(ECO_TB_RTL) $(ECO_TB_FILES) -Mdir $(ECO_TB)/bench -o sim \
	  > $(ECO_TB)/bench.log 2>&1 || (tail -20 $(ECO_TB)/bench.log; false)

eco-bench: $(ECO_TB)/bench/sim
	@$(call eco_bench_runs,$(ECO_TB)/bench/sim,$(ECO_TB_RUNS),$(ECO_TB),) | tee $(ECO_TB)/runs.txt
	@! grep -q '^FAIL' $(ECO_TB)/runs.txt

eco-model-test: $(ECO_SRC)/done
	@cd $(ECO_SRC)/model && $(MODEL_PYTHON) -m unittest 2>&1 | tail -3

# LOCKED RUNS ON THE PATCHED BANK (E1)
# Locked cases send opcode 3 with invalidate bits set as padding on lane 0 (config 1, lanes 4,
# random_1 3, random_2 3). The patched bank clears those indices, and the locked bench fails
# where a cleared line that it counts as held is requested again. By the reference model every
# such index is empty in its bank when it is cleared, except one strand line of random_2 that is
# not hit again, so no run is expected to fail. A change in the failing set fails the target.
ECO_LOCKED_FAILS :=
ECO_LOCKED := $(ECO)/locked
ECO_LOCKED_VIEW := $(if $(NETLIST),netlist,rtl)
ECO_LOCKED_SIM := $(ECO_LOCKED)/$(ECO_LOCKED_VIEW)/sim
ECO_LOCKED_BENCH := $(TB_CELLS) $(TB_COMMON) tb/hau_tb.sv

$(ECO_LOCKED)/rtl/sim: $(ECO_SRC)/done $(ECO_LOCKED_BENCH)
	@mkdir -p $(@D)
	@$(TB_VERILATOR) --top-module hau_tb $(ECO_TB_RTL) $(ECO_LOCKED_BENCH) -Mdir $(@D)/build -o ../sim \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# The bank netlist replaces the bank's RTL, with the kit's cell models in place of the bench's own
# two. Its flops have no reset value, so registers start from random values. Four banks of gates
# run far slower than their RTL (the workload run took about a minute, against seconds), so a
# netlist run gets 20 minutes.
ECO_CELLS := $(ECO)/cells
ECO_CELL_MODELS := $(foreach flavour,L SL,$(foreach group,$(CHECK_CELL_GROUPS) empty,$(ECO_CELLS)/$(group)_$(flavour).v))
ECO_NETLIST_RTL := $(filter-out $(ECO_SRC)/rtl/hau_bank.sv,$(ECO_TB_RTL))

$(ECO_CELLS)/%.v:
	@mkdir -p $(@D)
	@group=$*; flavour=$${group##*_}; group=$${group%_*}; \
	if [ $$group = empty ]; then source=$(KIT)/verilog/stdcell/empty.v; \
	else source=$(KIT)/verilog/stdcell/asap7sc7p5t_$$group.v; fi; \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source > $@

$(ECO_LOCKED)/netlist/sim: $(ECO_SRC)/done $(ECO_LOCKED_BENCH) $(ECO_CELL_MODELS) $(NETLIST) FORCE
	@test -f "$(NETLIST)" || { echo "eco-locked-runs: netlist '$(NETLIST)' not found"; false; }
	@mkdir -p $(@D)
	@echo "$(abspath $(NETLIST)) $$(sha256sum < $(NETLIST))" > $(@D)/netlist.new
	@if [ -x $@ ] && cmp -s $(@D)/netlist.new $(@D)/netlist.txt; then rm $(@D)/netlist.new; else \
	  rm -f $@; \
	  $(TB_VERILATOR) --top-module hau_tb --x-initial unique --x-assign unique $(ECO_CELL_MODELS) \
	    $(ECO_NETLIST_RTL) $(NETLIST) $(TB_COMMON) tb/hau_tb.sv -Mdir $(@D)/build -o ../sim \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }; \
	  mv $(@D)/netlist.new $(@D)/netlist.txt; \
	fi

eco-locked-runs: $(ECO_LOCKED_SIM)
	@{ echo "locked bench and cases, bank $(if $(NETLIST),netlist $(NETLIST),RTL of the patched copy)"; \
	  $(call eco_bench_runs,$(ECO_LOCKED_SIM),$(TB_RUNS),$(ECO_LOCKED)/$(ECO_LOCKED_VIEW),$(if $(NETLIST),+verilator+rand+reset+2 +verilator+seed+7,),$(if $(NETLIST),1200,60)); \
	} | tee $(ECO_LOCKED)/$(ECO_LOCKED_VIEW)/runs.txt
	@cp $(ECO_LOCKED)/$(ECO_LOCKED_VIEW)/runs.txt $(ECO)/locked_runs.txt
	@failing=$$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(ECO)/locked_runs.txt | sort | tr '\n' ' '); \
	expected=$$(printf '%s\n' $(ECO_LOCKED_FAILS) | sed '/^$$/d' | sort | tr '\n' ' '); \
	if [ "$$failing" = "$$expected" ]; then \
	  echo "eco-locked-runs: failing runs as expected: $${failing:-none}" | tee -a $(ECO)/locked_runs.txt; \
	else \
	  echo "eco-locked-runs: failing runs '$$failing', expected '$$expected'" | tee -a $(ECO)/locked_runs.txt; false; \
	fi

# MUTANTS OF THE NEW LOGIC
# Each mutant edits one line of the patched copy's RTL. An edit that no longer matches fails the
# target, and so does a mutant that every run of the patched bench passes.
ECO_MUTANTS := segment_clear_all attribute_clear_all attribute_own_bank segment_every_bank \
  segment_wrong_bank segment_index_bits attribute_index_bits
mutant_file_segment_clear_all := hau_bank_cache.sv
mutant_edit_segment_clear_all := s/segment_valid_q\[clear_segment_index\] <= 1.b0;/segment_valid_q <= 0;/
mutant_file_attribute_clear_all := hau_bank_cache.sv
mutant_edit_attribute_clear_all := s/attribute_valid_q\[clear_attribute_index\] <= 1.b0;/attribute_valid_q <= 0;/
mutant_file_attribute_own_bank := hau_bank.sv
mutant_edit_attribute_own_bank := /assign clear_attribute_line /s/config_invalidate_attribute;/config_invalidate_attribute \&\& config_base[1:0] == bank_id_q;/
mutant_file_segment_every_bank := hau_bank.sv
mutant_edit_segment_every_bank := /assign clear_segment_line /s/ && config_base\[1:0\] == bank_id_q;/;/
mutant_file_segment_wrong_bank := hau_bank.sv
mutant_edit_segment_wrong_bank := /assign clear_segment_line /s/config_base\[1:0\] == bank_id_q;/config_base[1:0] == {bank_id_q[1], ~bank_id_q[0]};/
mutant_file_segment_index_bits := hau_bank.sv
mutant_edit_segment_index_bits := s/assign clear_segment_index   = config_base\[9:2\];/assign clear_segment_index   = config_base[7:0];/
mutant_file_attribute_index_bits := hau_bank.sv
mutant_edit_attribute_index_bits := s/assign clear_attribute_index = config_base\[5:0\];/assign clear_attribute_index = config_base[7:2];/

define eco_mutant
$(ECO)/mutants/$(1)/runs.txt: $(ECO_SRC)/done
	@rm -rf $$(@D); mkdir -p $$(@D)
	@cp -r $(ECO_SRC)/rtl $$(@D)/rtl
	@sed -i '$(mutant_edit_$(1))' $$(@D)/rtl/$(mutant_file_$(1))
	@if cmp -s $(ECO_SRC)/rtl/$(mutant_file_$(1)) $$(@D)/rtl/$(mutant_file_$(1)); then \
	  echo "mutant $(1): the edit matches nothing in $(mutant_file_$(1))"; false; fi
	@diff $(ECO_SRC)/rtl/$(mutant_file_$(1)) $$(@D)/rtl/$(mutant_file_$(1)) > $$(@D)/edit.diff || true
	@$(TB_VERILATOR) --top-module hau_tb $(patsubst $(ECO_SRC)/rtl/%,$(ECO)/mutants/$(1)/rtl/%,$(ECO_TB_RTL)) \
	  $(ECO_TB_FILES) -Mdir $$(@D)/build -o ../sim > $$(@D)/build.log 2>&1 || (tail -20 $$(@D)/build.log; false)
	@$$(call eco_bench_runs,$$(@D)/sim,$$(ECO_TB_RUNS),$$(@D),) > $$@.new
	@mv $$@.new $$@
endef
$(foreach mutant,$(ECO_MUTANTS),$(eval $(call eco_mutant,$(mutant))))

eco-mutants-new: $(foreach mutant,$(ECO_MUTANTS),$(ECO)/mutants/$(mutant)/runs.txt)
	@for mutant in $(ECO_MUTANTS); do \
	  killers=$$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' $(ECO)/mutants/$$mutant/runs.txt | tr '\n' ' '); \
	  if [ -n "$$killers" ]; then echo "killed    $$mutant by $$killers"; \
	  else echo "SURVIVED  $$mutant"; fi; \
	done | tee $(ECO)/mutants/summary.txt
	@! grep -q '^SURVIVED' $(ECO)/mutants/summary.txt
