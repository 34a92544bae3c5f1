# ----------------------------------------------------------------------------
# model.mk
# Reference model self-checks and testbench case files
# ----------------------------------------------------------------------------

PYTHON     ?= python3
CASE_DIR   := tests/cases
CASE_NAMES := basic zero_address duplicates ids_zero fold_fill cuckoo_fill moves stash_fill paths workload
CASE_FILES := $(addprefix $(CASE_DIR)/,$(addsuffix .mem,$(CASE_NAMES)))

.PHONY: cases model-test fill-run

cases: $(CASE_FILES)

$(CASE_FILES) &: model/gen_cases.py model/msl_model.py
	$(PYTHON) model/gen_cases.py --out $(CASE_DIR)

model-test:
	$(PYTHON) model/test_model.py

fill-run:
	$(PYTHON) model/fill_run.py
