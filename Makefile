# ============================================================
# Makefile  Build, test and sign-off of the WDC block
# ============================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD_DIR ?= build
export TMPDIR ?= /tmp

include tools/tools.mk
include flow/flow.mk
include model/model.mk
-include model/murphi/murphi.mk

LEVELS = wdc_engine wdc_top

# ------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------
SIGNOFF = signoff run -j $(THREADS)

bench-signoff:
	$(PIN_CPUS) $(SIGNOFF) signoff/wdc_top.toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/bench

early-%:
	$(PIN_CPUS) $(SIGNOFF) signoff/$*.toml --early $(EARLY_INPUT_$*) --out $(BUILD_DIR)/signoff/early_$*

signoff-%:
	$(SIGNOFF) signoff/$*.toml --out $(BUILD_DIR)/signoff/$*

signoff: signoff-wdc_engine signoff-wdc_top

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
test: model-check bench-signoff ci-flow early-wdc_engine early-wdc_top

help:
	@echo "make test      checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off"
	@echo "make model     protocol models (needs the rumur package)"
	@echo "make cases     regenerate tests/cases from the reference model"

.PHONY: help test signoff bench-signoff
