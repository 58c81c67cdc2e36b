# ===========================================================================
# model.mk  Reference model and test vector targets
# ===========================================================================

PYTHON     ?= python3
CASES_DIR  ?= tests/cases

.PHONY: model model-check

model:
	$(PYTHON) model/gen_cases.py $(CASES_DIR) --coverage

model-check:
	$(PYTHON) model/kkr_model.py timeline --reversed
	for name in cell noise extreme point; do $(PYTHON) model/kkr_model.py run $(CASES_DIR)/$$name || exit 1; done
	$(PYTHON) model/check_float.py $(CASES_DIR)
