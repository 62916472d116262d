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

# Two top levels' whole runs beside the own checks ran out of the
# machine's 48 GB, so the top levels take turns on a lock; an engine's run
# and the own checks go on beside them
TOP_LEVELS       = wdc_top wdc_top_eco wdc8_top
TOP_SIGNOFF_LOCK = $(BUILD_DIR)/signoff/top_levels.lock

# While one top level's run holds the lock, the other chain's cores are
# free but for its own checks (run 033): SIGNOFF_TOP_CPUS and
# SIGNOFF_TOP_JOBS give the top levels' runs a CPU set and a job count of
# their own, by default the chain's CPUS and THREADS
SIGNOFF_TOP_CPUS ?=
SIGNOFF_TOP_JOBS ?= $(THREADS)

signoff-%:
	@mkdir -p $(BUILD_DIR)/signoff
	$(if $(filter $*,$(TOP_LEVELS)),taskset -c $(or $(SIGNOFF_TOP_CPUS),$(CPUS)) flock $(TOP_SIGNOFF_LOCK) signoff run -j $(SIGNOFF_TOP_JOBS),$(PIN_CPUS) $(SIGNOFF)) \
	  signoff/$*.toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/$*

# The project's own checks of the final netlists and layouts, on their own
# cores
own-checks: engine-routed top-routed
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) netlist-checks netlist-checks-fault
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) layout-checks layout-checks-fault

# Release 1.x: both levels to GDS, the sign-off command on each, the engine
# first, and the own checks, which run beside the top's sign-off run under
# -j. Then the 1.1 ECO. Release 2.0's whole runs write their figures to
# runs/signoff.csv (WDC8_SIGNOFF_FLAGS) beside the flags that every whole
# run takes.
WDC8_SIGNOFF_FLAGS ?= --record

signoff-1x: signoff-wdc_engine
	$(MAKE) -j1 top-routed
	$(MAKE) signoff-wdc_top own-checks
	$(MAKE) -j1 eco-routed
	$(MAKE) signoff-wdc_top_eco eco-checks

# Every release. The two chains share only the patched sources, which are
# built first, so that under -j4 they run side by side, each on its own
# cores (make -j4 signoff SIGNOFF_1X_CPUS=0-6 SIGNOFF_1X_CHECK_CPUS=4-6
# SIGNOFF_WDC8_CPUS=7-14 SIGNOFF_WDC8_CHECK_CPUS=12-14, for example). Their
# top levels' whole runs take turns.
SIGNOFF_1X_CPUS         ?= $(CPUS)
SIGNOFF_1X_CHECK_CPUS   ?= $(SIGNOFF_1X_CPUS)
SIGNOFF_WDC8_CPUS       ?= $(CPUS)
SIGNOFF_WDC8_CHECK_CPUS ?= $(SIGNOFF_WDC8_CPUS)

signoff:
	$(MAKE) -j1 wdc8-sources
	$(MAKE) signoff-chain-1x signoff-chain-wdc8

signoff-chain-1x:
	$(MAKE) CPUS=$(SIGNOFF_1X_CPUS) CHECK_CPUS=$(SIGNOFF_1X_CHECK_CPUS) signoff-1x

signoff-chain-wdc8:
	$(MAKE) CPUS=$(SIGNOFF_WDC8_CPUS) CHECK_CPUS=$(SIGNOFF_WDC8_CHECK_CPUS) signoff-wdc8

.PHONY: signoff signoff-1x signoff-chain-1x signoff-chain-wdc8

# Release 2.0 alone: both levels to GDS, the engine's whole run, then the
# top's beside the own checks of both 2.0 layouts
signoff-wdc8:
	$(MAKE) -j1 wdc8-top-routed
	$(MAKE) signoff-wdc8_engine SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) $(WDC8_SIGNOFF_FLAGS)"
	$(MAKE) signoff-wdc8_top wdc8-checks SIGNOFF_FLAGS="$(SIGNOFF_FLAGS) $(WDC8_SIGNOFF_FLAGS)"

# Release 1.1 alone: the engine's sign-off run, whose DRC and LVS the
# top's run takes for the engine's GDS, beside the ECO's layout from the
# 1.0 top; then the ECO's sign-off run and its own checks
signoff-eco:
	$(MAKE) signoff-wdc_engine eco-routed
	$(MAKE) signoff-wdc_top_eco eco-checks

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
# The newest configuration runs its bench, coverage and mutants, its
# early runs and the placed flow of its main partition. The released
# configurations keep their bench, coverage and early runs; their mutants
# stand in the runs of record of their releases (runs 011 and 013).
CI_NEWEST   = wdc8_top
CI_RELEASED = $(filter-out $(CI_NEWEST),wdc_top wdc_top_eco wdc8_top)
CI_CONFIGS  = $(CI_RELEASED) $(CI_NEWEST)

BENCH_CHECKS_NEWEST   = lock,design,bench,coverage,mutants
BENCH_CHECKS_RELEASED = lock,design,bench,coverage

# Release 1.0
CI_BENCH_wdc_top  = ci-bench-wdc_top
CI_EARLY_wdc_top  = early-wdc_engine early-wdc_top
CI_FLOW_wdc_top   = ci-flow
CI_INPUTS_wdc_top = $(EARLY_INPUT_wdc_engine) $(EARLY_INPUT_wdc_top) engine-views $(BUILD_DIR)/wdc_top/power_sources.toml

# Release 1.1, on the 1.0 engine
CI_BENCH_wdc_top_eco  = ci-bench-wdc_top_eco
CI_EARLY_wdc_top_eco  = early-wdc_top_eco
CI_FLOW_wdc_top_eco   = ci-flow
CI_INPUTS_wdc_top_eco = $(CI_INPUTS_wdc_top) eco-sources $(ECO_SYNTH_DIR)/synth.v

# Release 2.0, the newest: its bench and early runs read the placed 2.0
# levels. The error-log saturation run stands outside the sign-off bench.
CI_BENCH_wdc8_top  = ci-bench-wdc8_top
CI_EARLY_wdc8_top  = early-wdc8_engine early-wdc8_top
CI_FLOW_wdc8_top   = ci-flow-wdc8
CI_OWN_wdc8_top    = wdc8-saturation
CI_INPUTS_wdc8_top = $(CI_INPUTS_wdc_top_eco) wdc8-sources $(EARLY_INPUT_wdc8_engine) $(EARLY_INPUT_wdc8_top) \
                     wdc8-engine-views $(WDC8_TOP_PLACED)/power_sources.toml

# Bench runs of one configuration
BENCH_VARS_wdc_top     = $(EARLY_VARS_wdc_top)
BENCH_VARS_wdc_top_eco = -D engine_views=$(BUILD_DIR)/wdc_engine/views -D eco_dir=$(BUILD_DIR)/wdc_top

ci-bench-wdc_top: $(BUILD_DIR)/wdc_top/power_sources.toml
ci-bench-wdc_top_eco: eco-sources $(BUILD_DIR)/wdc_top/power_sources.toml

ci-bench-%:
	$(PIN_CPUS) $(SIGNOFF) signoff/$*.toml --only $(if $(filter $*,$(CI_NEWEST)),$(BENCH_CHECKS_NEWEST),$(BENCH_CHECKS_RELEASED)) \
	  $(BENCH_VARS_$*) --out $(BUILD_DIR)/signoff/ci_bench_$*

# ------------------------------------------------------------
# CI jobs
# ------------------------------------------------------------
# The inputs that two jobs share are built first, on every core, since
# two makes that build one file at once would spoil it. The jobs then run
# side by side, each on its own cores: the newest configuration's bench,
# each released configuration's bench with its early runs, and the flow
# with the newest configuration's early runs and the model self-test.
CI_ALL_CPUS       = 0-14
CI_NEWEST_CPUS    = 0-6
CI_NEWEST_THREADS = 7
CI_FLOW_CPUS      = 12-14
ifeq ($(words $(CI_RELEASED)),1)
CI_RELEASED_CPUS    = 7-11
CI_RELEASED_THREADS = 5
else
CI_RELEASED_CPUS    = 7-9 10-11
CI_RELEASED_THREADS = 3 2
endif

# One make a target, so that each prints its time; a failed target does
# not stop the next. $(1) job, $(2) cores, $(3) threads, $(4) targets,
# $(5) make jobs
define ci_run
@failed=""; start=$$(date +%s); \
for target in $(4); do \
  begin=$$(date +%s); \
  taskset -c $(2) $(MAKE) --no-print-directory -j$(or $(5),1) CPUS=$(strip $(2)) THREADS=$(strip $(3)) $$target || failed="$$failed $$target"; \
  echo "CI $(1) $$target: $$(( $$(date +%s) - begin )) s on cores $(2)"; \
done; \
echo "CI $(1): $$(( $$(date +%s) - start )) s on cores $(2)$${failed:+, failed:$$failed}"; \
test -z "$$failed"
endef

ci-inputs:
	$(call ci_run,inputs,$(CI_ALL_CPUS),15,"$(sort $(foreach config,$(CI_CONFIGS),$(CI_INPUTS_$(config))))",4)

ci-job-newest:
	$(call ci_run,$(CI_NEWEST),$(CI_NEWEST_CPUS),$(CI_NEWEST_THREADS),$(CI_BENCH_$(CI_NEWEST)))

ci-job-released-%:
	$(if $(word $*,$(CI_RELEASED)),$(call ci_run,$(word $*,$(CI_RELEASED)),$(word $*,$(CI_RELEASED_CPUS)),\
	  $(word $*,$(CI_RELEASED_THREADS)),$(CI_BENCH_$(word $*,$(CI_RELEASED))) $(CI_EARLY_$(word $*,$(CI_RELEASED)))))

ci-job-flow:
	$(call ci_run,flow,$(CI_FLOW_CPUS),3,$(CI_FLOW_$(CI_NEWEST)) $(CI_OWN_$(CI_NEWEST)) $(CI_EARLY_$(CI_NEWEST)) model-check)

CI_JOBS = ci-job-newest ci-job-released-1 ci-job-released-2 ci-job-flow

test:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-inputs && \
	$(MAKE) --no-print-directory -k -j$(words $(CI_JOBS)) --output-sync=target $(CI_JOBS); status=$$?; \
	echo "CI test: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

help:
	@echo "make test      checks run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS and sign-off, the 1.1 ECO and release 2.0 included (-j4: side by side)"
	@echo "make signoff-wdc8  release 2.0 alone: wdc8_engine and wdc8_top, whole runs with --record, and their own checks"
	@echo "make signoff-eco  the 1.1 ECO alone, from the 1.0 top that it rebuilds when missing"
	@echo "               (make -j2 signoff CPUS=0-7 CHECK_CPUS=8-14: own checks beside the top's run)"
	@echo "make wdc8-checks  own checks of the release 2.0 layouts (WDC8_CHECK_ENGINE_DIR, WDC8_CHECK_TOP_DIR)"
	@echo "make model     protocol models (needs the rumur package)"
	@echo "make cases     regenerate tests/cases from the reference model"

# The pattern rules ci-bench-% and ci-job-released-% give their targets'
# recipes, so those targets are not phony
.PHONY: help test signoff signoff-eco signoff-wdc8 own-checks bench-signoff ci-inputs ci-job-newest ci-job-flow
