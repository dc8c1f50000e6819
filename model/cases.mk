MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
CASES_DIR := tests/cases
MODEL_PYTHON ?= python3 -B

.PHONY: cases cases-check model-test fp-check

# REGENERATE CASES
cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py $(CASES_DIR)

# COMMITTED CASES MATCH THE GENERATOR
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py $(MODEL_BUILD)/cases
	for file in $(MODEL_BUILD)/cases/*.hex; do cmp $$file $(CASES_DIR)/$$(basename $$file) || exit 1; done

# MODEL UNIT CHECKS
model-test:
	cd $(MODEL_DIR) && $(MODEL_PYTHON) -m unittest

# ARITHMETIC AGAINST DOUBLE ROUNDING, RECIPROCAL OVER EVERY FRACTION
fp-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) $(MODEL_DIR)/fp_check.py --vectors 200000 --exhaustive --processes 4 > $(MODEL_BUILD)/fp_check.log; \
	status=$$?; cat $(MODEL_BUILD)/fp_check.log; exit $$status
