MODEL_PYTHON ?= python3

.PHONY: model-cases model-test

model-cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(MODEL_PYTHON) model/test_model.py -v
