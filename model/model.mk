# Reference model targets

MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON ?= python3
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2

.PHONY: model-test fir-cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider \
		--junitxml=$(MODEL_BUILD)/model-test.xml model/test_model.py

# Regenerate into the build folder and fail when the committed vectors differ
fir-cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/make_fir_cases.py -o $(MODEL_BUILD)/fir_cases.memh
	@diff -u tests/cases/fir_cases.memh $(MODEL_BUILD)/fir_cases.memh \
		|| { echo "fir-cases: tests/cases/fir_cases.memh is out of date"; exit 1; }
	@echo "fir-cases: tests/cases/fir_cases.memh matches the generator"
