# ============================================================================
# model.mk  Reference model cases and self-test
# ============================================================================

SMOOTHER_TAPS     ?= 8
MODEL_PYTHON      ?= PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
MODEL_CASES       := tests/cases
MODEL_CASES_1_3   := tests/cases_1_3
MODEL_BUILD       := build/model

.PHONY: model model-cases model-test

model: model-cases model-test

# ---------------------------------------------------------------- cases
# Releases 1.0 to 1.2 take the default revision, 1.3 its own folder
model-cases:
	rm -rf $(MODEL_BUILD)
	rm -f $(MODEL_CASES)/*.hex $(MODEL_CASES)/cases.txt
	rm -f $(MODEL_CASES_1_3)/*.hex $(MODEL_CASES_1_3)/cases.txt
	mkdir -p $(MODEL_BUILD)/base $(MODEL_BUILD)/1_3 $(MODEL_CASES) $(MODEL_CASES_1_3)
	$(MODEL_PYTHON) model/generate_cases.py --taps $(SMOOTHER_TAPS) \
		--cases $(MODEL_CASES) --report $(MODEL_BUILD)/base
	$(MODEL_PYTHON) model/generate_cases.py --taps $(SMOOTHER_TAPS) --revision 1.3 \
		--cases $(MODEL_CASES_1_3) --report $(MODEL_BUILD)/1_3

# ---------------------------------------------------------------- self-test
model-test: model-cases
	SMOOTHER_TAPS=$(SMOOTHER_TAPS) $(MODEL_PYTHON) model/test_model.py
