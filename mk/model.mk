PYTHON ?= python3
MODEL_BUILD := build/model
CASES_DIR ?= tests/cases

.PHONY: cases cases-check model-test

# CASE DATA
cases:
	$(PYTHON) model/make_cases.py --out $(CASES_DIR)

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/make_cases.py --out $(MODEL_BUILD)/cases
	diff -r $(CASES_DIR) $(MODEL_BUILD)/cases

# SELF-CHECKS
model-test:
	$(PYTHON) model/test_model.py
