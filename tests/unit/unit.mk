# Vector checks of the arithmetic units and the evaluator, from the project root

UNIT_BUILD     := build/unit
UNIT_CELLS     := tb/hau_tb_cells.sv
UNIT_FP_RTL    := rtl/hau_pkg.sv rtl/hau_fp_add.sv rtl/hau_fp_mul.sv rtl/hau_recip.sv
UNIT_EVAL_RTL  := rtl/hau_pkg.sv rtl/hau_fp_add.sv rtl/hau_fp_mul.sv rtl/hau_lerp_lane.sv \
                  rtl/hau_evaluator.sv rtl/hau_clock_gate.sv
UNIT_VECTORS   := tests/cases/unit_fp_add.hex tests/cases/unit_fp_mul.hex tests/cases/unit_recip.hex \
                  tests/cases/unit_evaluator.hex
UNIT_LANES     := 1 2 3 4
UNIT_VERILATOR := $(SIM_VERILATE) --binary --timing -Wno-fatal -j 4

.PHONY: unit unit-vectors

unit-vectors:
	python3 tests/unit/gen_unit_vectors.py

$(UNIT_BUILD)/fp/sim: $(UNIT_FP_RTL) tests/unit/hau_fp_unit_tb.sv
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module hau_fp_unit_tb $(UNIT_FP_RTL) tests/unit/hau_fp_unit_tb.sv \
	  -Mdir $(UNIT_BUILD)/fp -o sim > $(UNIT_BUILD)/fp.log 2>&1 || (tail -20 $(UNIT_BUILD)/fp.log; false)

$(UNIT_BUILD)/evaluator%/sim: $(UNIT_EVAL_RTL) $(UNIT_CELLS) tests/unit/hau_evaluator_tb.sv
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module hau_evaluator_tb -GLERP_LANES=$* $(UNIT_EVAL_RTL) $(UNIT_CELLS) \
	  tests/unit/hau_evaluator_tb.sv -Mdir $(UNIT_BUILD)/evaluator$* -o sim \
	  > $(UNIT_BUILD)/evaluator$*.log 2>&1 || (tail -20 $(UNIT_BUILD)/evaluator$*.log; false)

# Every check is run, and the target fails if any of them failed or did not finish.
unit: $(UNIT_BUILD)/fp/sim $(foreach lanes,$(UNIT_LANES),$(UNIT_BUILD)/evaluator$(lanes)/sim) $(UNIT_VECTORS)
	@failed=0; \
	for check in fp $(foreach lanes,$(UNIT_LANES),evaluator$(lanes)); do \
	  log=$(UNIT_BUILD)/run.$$check.log; \
	  if timeout 120 $(UNIT_BUILD)/$$check/sim > $$log 2>&1 && grep -q ' 0 failed$$' $$log; then \
	    echo "pass  $$check: $$(grep ' passed, ' $$log)"; \
	  else \
	    echo "FAIL  $$check (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
