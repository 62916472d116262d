# ============================================================
# wdc8.mk  Release 2.0, the eight-engine derivative
# ============================================================

# The derivative's RTL is that of release 1.1 with the engine and the top
# renamed and the top at eight engines. Its bench is the 1.1 bench with the
# eight-engine changes. Both are patches that apply to copies of the 1.1
# sources, so the released files stay as they are.
WDC8_SOURCE_DIR = $(BUILD_DIR)/wdc8

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
WDC8_ENGINE_SOURCES ?= $(call design_files,wdc8_engine)
WDC8_TOP_SOURCES    ?= $(call design_files,wdc8_top)

# ------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------
$(WDC8_SOURCE_DIR)/rtl/applied: $(ECO_SOURCE_DIR)/rtl/applied $(call src,wdc8/rtl.patch)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO_SOURCE_DIR)/rtl/*.sv $(@D)/
	mv $(@D)/wdc_engine.sv $(@D)/wdc8_engine.sv
	mv $(@D)/wdc_top.sv $(@D)/wdc8_top.sv
	cd $(WDC8_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/wdc8/rtl.patch
	touch $@

$(WDC8_SOURCE_DIR)/tb/applied: $(ECO_SOURCE_DIR)/tb/applied $(call src,wdc8/tb.patch)
	rm -rf $(@D) && mkdir -p $(WDC8_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/tb $(@D) && rm $(@D)/applied
	cd $(WDC8_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/wdc8/tb.patch
	touch $@

wdc8-sources: $(WDC8_SOURCE_DIR)/rtl/applied $(WDC8_SOURCE_DIR)/tb/applied

.PHONY: wdc8-sources
