# ============================================================
# Makefile  Build, test and sign-off of the WDC block
# ============================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD_DIR ?= build
export TMPDIR ?= /tmp

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------
# Stages depend on stamps of their committed inputs. A stamp is written
# again only when its file's content changes, so a fresh checkout over a
# kept build folder redoes only the stages whose inputs changed. Each make
# writes its own temporary file: make calls that ran side by side shared
# one, and one of them could take a half-written file for a changed stamp
# and start the stages after it again.
STAMP_DIR = $(BUILD_DIR)/stamps
src = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha256,$(1)))

$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; fi

FORCE:
.PHONY: FORCE

# No file is intermediate. Under .SECONDARY without prerequisites, make
# 4.4 looks through a missing target into the stamps below it and takes
# their FORCE for a change, so a stage that shares those stamps runs
# again (the engine's synthesis shares the RTL's with the ECO sources).
ifeq ($(filter notintermediate,$(.FEATURES)),)
$(error GNU make 4.4 or later is needed, for .NOTINTERMEDIATE)
endif
.NOTINTERMEDIATE:


include tools/tools.mk
include tools/netlist_checks.mk
include flow/flow.mk
include scripts/checks.mk
include model/model.mk
-include model/murphi/murphi.mk
include flow/handoff.mk
include flow/eco.mk
include flow/wdc8.mk
include scripts/wdc8_checks.mk

LEVELS = wdc_engine wdc_top

# ------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------
SIGNOFF = signoff run -j $(THREADS)
# Added to the whole runs, e.g. --record or --release
SIGNOFF_FLAGS ?=
# Cores of the own checks, which run beside the top's sign-off run under
# make -j2
CHECK_CPUS ?= $(CPUS)

# The top's configuration includes the bump sources of its layout, so the
# bench run reads those of the placed top, as the early run does
bench-signoff: $(BUILD_DIR)/wdc_top/power_sources.toml
	$(PIN_CPUS) $(SIGNOFF) signoff/wdc_top.toml --only lock,design,bench,coverage,mutants $(EARLY_VARS_wdc_top) \
	  --out $(BUILD_DIR)/signoff/bench

early-%:
	$(PIN_CPUS) $(SIGNOFF) signoff/$*.toml --early $(EARLY_INPUT_$*) $(EARLY_VARS_$*) --out $(BUILD_DIR)/signoff/early_$*

# Whole runs, one level at a time, on the routed layouts
signoff-wdc_engine: engine-routed
signoff-wdc_top: top-routed

signoff-%:
	$(PIN_CPUS) $(SIGNOFF) signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$*

# The project's own checks of the final netlists and layouts, on their own
# cores
own-checks: engine-routed top-routed
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) netlist-checks netlist-checks-fault
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) layout-checks layout-checks-fault

# Both levels to GDS, the sign-off command on each, the engine first, and
# the own checks; with -j2 the own checks run beside the top's sign-off run
signoff: signoff-wdc_engine
	$(MAKE) -j1 top-routed
	$(MAKE) signoff-wdc_top own-checks
	$(MAKE) -j1 eco-routed
	$(MAKE) signoff-wdc_top_eco eco-checks

# Release 1.1 alone: the engine's sign-off run, whose DRC and LVS the
# top's run takes for the engine's GDS, beside the ECO's layout from the
# 1.0 top; then the ECO's sign-off run and its own checks
signoff-eco:
	$(MAKE) signoff-wdc_engine eco-routed
	$(MAKE) signoff-wdc_top_eco eco-checks

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
test: model-check bench-signoff eco-bench ci-flow early-wdc_engine early-wdc_top early-wdc_top_eco

help:
	@echo "make test      checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off, the 1.1 ECO included"
	@echo "make signoff-eco  the 1.1 ECO alone, from the 1.0 top that it rebuilds when missing"
	@echo "               (make -j2 signoff CPUS=0-7 CHECK_CPUS=8-14: own checks beside the top's run)"
	@echo "make wdc8-checks  own checks of the release 2.0 layouts (WDC8_CHECK_ENGINE_DIR, WDC8_CHECK_TOP_DIR)"
	@echo "make model     protocol models (needs the rumur package)"
	@echo "make cases     regenerate tests/cases from the reference model"

.PHONY: help test signoff signoff-eco own-checks bench-signoff
