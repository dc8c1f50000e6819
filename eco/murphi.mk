# MODEL CHECKING OF THE LINE INVALIDATE

ECO_MURPHI := $(ECO)/murphi
ECO_MURPHI_PATCH ?= eco/murphi.patch
ECO_MURPHI_MODEL := $(ECO_MURPHI)/model/murphi/bank_pipeline.m
ECO_MURPHI_CLEAR_ALL := $(ECO_MURPHI)/bank_pipeline-no-ONE_LINE_INVALIDATE

.PHONY: eco-model

# PATCHED COPY
$(ECO_MURPHI_MODEL): model/murphi/bank_pipeline.m $(ECO_MURPHI_PATCH) eco/murphi.mk
	@rm -rf $(ECO_MURPHI)/model; mkdir -p $(dir $@)
	cp $< $@
	patch -s -d $(ECO_MURPHI) -p1 --no-backup-if-mismatch < $(ECO_MURPHI_PATCH)

# MODEL AS CHANGED
$(ECO_MURPHI)/bank_pipeline.pass: $(ECO_MURPHI_MODEL)
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) $(bank_pipeline_RUMUR_FLAGS) --output $(ECO_MURPHI)/bank_pipeline.c $<
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(ECO_MURPHI)/bank_pipeline $(ECO_MURPHI)/bank_pipeline.c
	/usr/bin/time -f "wall %e s, peak %M KB" -o $(ECO_MURPHI)/bank_pipeline.time \
	  timeout $(MURPHI_LIMIT_S) $(ECO_MURPHI)/bank_pipeline > $(ECO_MURPHI)/bank_pipeline.log 2>&1 || \
	  { tail -40 $(ECO_MURPHI)/bank_pipeline.log; echo "MODEL FAIL bank_pipeline, patched"; exit 1; }
	grep -q "No error found" $(ECO_MURPHI)/bank_pipeline.log
	@grep -E "states, .* rules fired" $(ECO_MURPHI)/bank_pipeline.log | sed 's/^[[:space:]]*/MODEL PASS bank_pipeline, patched: /'
	@cat $(ECO_MURPHI)/bank_pipeline.time
	@touch $@

# CLEAR-ALL IN PLACE OF THE LINE INVALIDATE
# The variant runs on one thread, so that the search is breadth first in a fixed order and the
# trace is the same shortest one on every run.
$(ECO_MURPHI_CLEAR_ALL).fail: $(ECO_MURPHI_MODEL)
	grep -q "^  ONE_LINE_INVALIDATE: true;" $<
	sed 's/^\(  ONE_LINE_INVALIDATE: \)true;/\1false;/' $< > $(ECO_MURPHI_CLEAR_ALL).m
	grep -q "^  ONE_LINE_INVALIDATE: false;" $(ECO_MURPHI_CLEAR_ALL).m
	$(RUMUR) --quiet --threads 1 $(bank_pipeline_RUMUR_FLAGS) --output $(ECO_MURPHI_CLEAR_ALL).c $(ECO_MURPHI_CLEAR_ALL).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(ECO_MURPHI_CLEAR_ALL) $(ECO_MURPHI_CLEAR_ALL).c
	! timeout $(MURPHI_LIMIT_S) $(ECO_MURPHI_CLEAR_ALL) > $(ECO_MURPHI_CLEAR_ALL).log 2>&1
	grep -q 'invariant "a resident line stays valid" failed' $(ECO_MURPHI_CLEAR_ALL).log
	@awk '/End of the error trace/ {exit} \
	  trace && /^Startstate/ {print; skip = 1; next} \
	  trace && /^Rule/ {skip = 0} \
	  trace && !skip && NF && !/^-+$$/ {print} \
	  /error trace for the error/ {trace = 1}' $(ECO_MURPHI_CLEAR_ALL).log | \
	  sed 's/^[[:space:]]*/COUNTEREXAMPLE bank_pipeline without ONE_LINE_INVALIDATE: /'
	@touch $@

eco-model: $(ECO_MURPHI)/bank_pipeline.pass $(ECO_MURPHI_CLEAR_ALL).fail
