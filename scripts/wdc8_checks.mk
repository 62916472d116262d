# ============================================================
# wdc8_checks.mk  Own checks of the release 2.0 layouts
# ============================================================

# The release 1.x targets run on the eight-engine levels by their
# variables, as eco-checks runs them on the 1.1 top. Nothing here starts
# a layout run. The layouts can be read from another build by absolute
# path, e.g. WDC8_CHECK_ENGINE_DIR=/path/to/build/wdc8_engine.
WDC8_CHECK_ENGINE_DIR ?= $(WDC8_ENGINE_DIR)
WDC8_CHECK_TOP_DIR    ?= $(WDC8_TOP_LATE)
WDC8_CHECKS_DIR       ?= $(BUILD_DIR)/checks/wdc8_layout
WDC8_SIM_DIR          ?= $(BUILD_DIR)/checks/wdc8_sim
WDC8_GATE_BENCH        = $(WDC8_SOURCE_DIR)/tb/gate

# ------------------------------------------------------------
# Netlist benches of the eight-engine top
# ------------------------------------------------------------
# The bench patch leaves tb/gate alone, so the gate benches are copied
# afresh from tb/gate and patched. A copy that already holds the patch
# comes out the same.
$(WDC8_GATE_BENCH)/applied: $(WDC8_SOURCE_DIR)/tb/applied $(call src,$(wildcard tb/gate/*) wdc8/gate.patch)
	rm -rf $(@D) && cp -r tb/gate $(@D)
	cd $(WDC8_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/wdc8/gate.patch
	touch $@

wdc8-gate-bench: wdc8-sources $(WDC8_GATE_BENCH)/applied

# ------------------------------------------------------------
# Variables of the 1.x targets
# ------------------------------------------------------------
# 56 scan ports (6 for each of the eight engines and 8 at the top) and
# 32 macros
WDC8_NETLIST_VARS = ENGINE_NETLIST=$(WDC8_CHECK_ENGINE_DIR)/final.v TOP_NETLIST=$(WDC8_CHECK_TOP_DIR)/final.v \
  TOP_SOURCES="$(WDC8_TOP_SOURCES)" BENCH_DIR=$(WDC8_SOURCE_DIR)/tb GATE_BENCH=$(WDC8_GATE_BENCH) \
  ENGINE_SCAN_PORTS=6 TOP_SCAN_PORTS=56 BIST_MACROS=32 SIM_DIR=$(WDC8_SIM_DIR)

# The eight-engine levels take the constraints of release 1.x, since their
# ports and clocks are the same
WDC8_ENGINE_SDC ?= constraints/wdc_engine.sdc
WDC8_TOP_SDC    ?= constraints/wdc_top.sdc

WDC8_LAYOUT_VARS = CHECK_ENGINE=wdc8_engine CHECK_TOP=wdc8_top CHECK_ENGINE_COUNT=8 \
  CHECK_ENGINE_DIR=$(WDC8_CHECK_ENGINE_DIR) CHECK_TOP_DIR=$(WDC8_CHECK_TOP_DIR) CHECK_TOP_SDC=$(WDC8_TOP_SDC) \
  CROSSTALK_SDC_wdc8_engine=$(WDC8_ENGINE_SDC) CHECK_ENGINE_CHAINS=6 CHECK_TOP_CHAINS=8 \
  CHECKS_DIR=$(WDC8_CHECKS_DIR)

# ------------------------------------------------------------
# Checks by group
# ------------------------------------------------------------
# Each group keeps going past a failing check, so that its report shows
# every result
WDC8_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j1 CPUS=$(CHECK_CPUS)

wdc8-netlist-checks: wdc8-gate-bench
	$(WDC8_MAKE) $(WDC8_NETLIST_VARS) netlist-checks netlist-checks-fault

wdc8-layout-checks:
	$(WDC8_MAKE) $(WDC8_LAYOUT_VARS) layout-checks layout-checks-fault

wdc8-crosstalk:
	$(WDC8_MAKE) $(WDC8_LAYOUT_VARS) crosstalk crosstalk-fault crosstalk-top-fault

# The error-log saturation run, which the sign-off bench leaves out
wdc8-rtl-runs:
	$(WDC8_MAKE) wdc8-saturation wdc8-saturation-fault

# Every group runs, and the target fails if any of them failed
wdc8-checks:
	failed=""; \
	for group in wdc8-rtl-runs wdc8-netlist-checks wdc8-layout-checks wdc8-crosstalk; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$group || failed="$$failed $$group"; \
	done; \
	if [ -n "$$failed" ]; then echo "wdc8-checks: FAIL:$$failed"; false; else echo "wdc8-checks: PASS"; fi

.PHONY: wdc8-gate-bench wdc8-rtl-runs wdc8-netlist-checks wdc8-layout-checks wdc8-crosstalk wdc8-checks
