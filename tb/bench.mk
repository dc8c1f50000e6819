TB_BUILD     := build/tb
TB_CELLS     := tb/hau_tb_cells.sv
TB_RTL       := rtl/hau_pkg.sv $(filter-out rtl/hau_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
TB_COMMON   := tb/hau_tb_pkg.sv tb/hau_tb_intake.sv tb/hau_tb_l1.sv tb/hau_tb_result.sv
TB_CASES     := $(wildcard tests/cases/*.hex)
TB_PERIOD    := 0.68
TB_RUNS      := test=workload test=gathered test=misses test=config test=reset test=backpressure \
                test=taper test=special test=lanes test=random,seed=1 test=random,seed=2
TB_VERILATOR := $(SIM_VERILATE) --binary --timing -Wno-fatal -j 4

.PHONY: bench latency

$(TB_BUILD)/bench/sim: $(TB_RTL) $(TB_COMMON) tb/hau_tb.sv $(TB_CELLS)
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module hau_tb $(TB_RTL) $(TB_CELLS) $(TB_COMMON) tb/hau_tb.sv \
	  -Mdir $(TB_BUILD)/bench -o sim > $(TB_BUILD)/bench.log 2>&1 || (tail -20 $(TB_BUILD)/bench.log; false)

$(TB_BUILD)/latency/sim: $(TB_RTL) $(TB_COMMON) tb/hau_latency_tb.sv $(TB_CELLS)
	mkdir -p $(TB_BUILD)
	$(TB_VERILATOR) --top-module hau_latency_tb $(TB_RTL) $(TB_CELLS) $(TB_COMMON) tb/hau_latency_tb.sv \
	  -Mdir $(TB_BUILD)/latency -o sim > $(TB_BUILD)/latency.log 2>&1 || (tail -20 $(TB_BUILD)/latency.log; false)

# Every run is made, and the target fails if any of them failed.
bench: $(TB_BUILD)/bench/sim $(TB_CASES)
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/run.$$run.log; \
	  args=$$(echo +$$run | sed 's/,/ +/g'); \
	  timeout 60 $(TB_BUILD)/bench/sim $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "pass  $$run $$(grep '^FIGURE' $$log)"; \
	  else \
	    echo "FAIL  $$run (see $$log)"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0

latency: $(TB_BUILD)/latency/sim $(TB_CASES)
	@timeout 60 $(TB_BUILD)/latency/sim +period_ns=$(TB_PERIOD) > $(TB_BUILD)/latency.run.log 2>&1; \
	grep '^LATENCY' $(TB_BUILD)/latency.run.log; \
	grep -q '^LATENCY PASS' $(TB_BUILD)/latency.run.log && ! grep -q '%Error' $(TB_BUILD)/latency.run.log
