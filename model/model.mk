# ==============================================================
# model.mk  Reference model, test cases and throughput model
# ==============================================================

MODEL_PYTHON ?= python3
MODEL_BUILD  := build/model
MODEL_ENV    := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: cases model-check throughput throughput-wdc throughput-wdc8

# --------------------------------------------------------------
# Test cases
# --------------------------------------------------------------

cases:
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# --------------------------------------------------------------
# Self-test, decode of the committed cases, regeneration
# --------------------------------------------------------------

model-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/selftest.py
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --check tests/cases
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --compare tests/cases --scratch $(MODEL_BUILD)/cases

# --------------------------------------------------------------
# Cycle model of fetch, decode and return
# --------------------------------------------------------------

throughput:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/throughput.py --table --cycles 100000 > $(MODEL_BUILD)/throughput.txt
	$(MODEL_ENV) $(MODEL_PYTHON) model/throughput.py --table --cycles 100000 --case tests/cases/workload >> $(MODEL_BUILD)/throughput.txt
	cat $(MODEL_BUILD)/throughput.txt

# --------------------------------------------------------------
# Released block, six engines (1.x) and eight (2.0)
# --------------------------------------------------------------

THROUGHPUT_ENGINES_wdc  := 6
THROUGHPUT_ENGINES_wdc8 := 8

throughput-wdc throughput-wdc8:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/throughput.py --release --engines $(THROUGHPUT_ENGINES_$(@:throughput-%=%)) --cycles 100000 > $(MODEL_BUILD)/$@.txt
	$(MODEL_ENV) $(MODEL_PYTHON) model/throughput.py --release --engines $(THROUGHPUT_ENGINES_$(@:throughput-%=%)) --cycles 100000 --case tests/cases/workload >> $(MODEL_BUILD)/$@.txt
	cat $(MODEL_BUILD)/$@.txt
