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
WDC8_BENCH_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wdc8_top.json"))["bench"]["files"]))')

# ------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------
# WDC8_RETURN_BUFFER=1 adds the two-entry output buffer at each return
# port of the top (release 2.1 candidate). The setting is kept in a file
# that changes only with it, so that switching it patches the sources
# again. The file is a prerequisite only once the option has been set in
# the build folder, so that a folder that never sets it is not rebuilt.
#
# Release 2.1 takes the fixes of wdc8/rtl_fixes.patch at the top's ports
# and status registers: outputs held by the synchronized resets, a
# quarter of the slots to each cluster, the table status of a slot being
# written, the TAP's update stages on the falling tck edge, and BIST fail
# bits cleared only at a start. WDC8_RTL_FIXES=0 leaves them out and gives
# release 2.0's RTL. The return buffer applies only to the RTL without
# the fixes.
#
# The table status mend of wdc8/rtl_table_busy.patch comes with the fixes.
# The 2.1 top is laid out from the RTL without it (layout_rtl), and the
# ECO stage builds the mend into the routed top from a synthesis of the
# mended RTL, so that the layout of run 030 stays as it was.
WDC8_RETURN_BUFFER         ?= 0
WDC8_RTL_FIXES             ?= 1
WDC8_RETURN_BUFFER_PATCH    = $(if $(filter 1,$(WDC8_RETURN_BUFFER)),wdc8/rtl_return_buffer.patch)
WDC8_RTL_FIXES_PATCH        = $(if $(filter 1,$(WDC8_RTL_FIXES)),wdc8/rtl_fixes.patch)
WDC8_TABLE_BUSY_PATCH       = $(if $(filter 1,$(WDC8_RTL_FIXES)),wdc8/rtl_table_busy.patch)
WDC8_LAYOUT_PATCHES         = wdc8/rtl.patch $(WDC8_RTL_FIXES_PATCH) $(WDC8_RETURN_BUFFER_PATCH)
WDC8_RTL_PATCHES            = $(WDC8_LAYOUT_PATCHES) $(WDC8_TABLE_BUSY_PATCH)
WDC8_RTL_SETTING            = $(WDC8_SOURCE_DIR)/rtl.setting
WDC8_LAYOUT_SOURCE_DIR      = $(WDC8_SOURCE_DIR)/layout_rtl
WDC8_TOP_LAYOUT_SOURCES     = $(patsubst $(WDC8_SOURCE_DIR)/rtl/%,$(WDC8_LAYOUT_SOURCE_DIR)/%,$(WDC8_TOP_SOURCES))

ifneq ($(WDC8_RETURN_BUFFER_PATCH),)
ifneq ($(WDC8_RTL_FIXES_PATCH),)
$(error WDC8_RETURN_BUFFER=1 needs WDC8_RTL_FIXES=0)
endif
endif

$(WDC8_RTL_SETTING): FORCE
	@mkdir -p $(@D)
	@echo buffer=$(WDC8_RETURN_BUFFER) fixes=$(WDC8_RTL_FIXES) | cmp -s - $@ || echo buffer=$(WDC8_RETURN_BUFFER) fixes=$(WDC8_RTL_FIXES) > $@

# $(1) patches. Each tree is patched in a folder of its own, named rtl as
# the patches name it, and then moved into place.
define wdc8_patched_rtl
rm -rf $(@D) $(@D).work && mkdir -p $(@D).work/rtl
cp $(ECO_SOURCE_DIR)/rtl/*.sv $(@D).work/rtl/
mv $(@D).work/rtl/wdc_engine.sv $(@D).work/rtl/wdc8_engine.sv
mv $(@D).work/rtl/wdc_top.sv $(@D).work/rtl/wdc8_top.sv
for patch in $(1); do \
  (cd $(@D).work && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/$$patch) || exit 1; \
done
mv $(@D).work/rtl $(@D) && rmdir $(@D).work
touch $@
endef

$(WDC8_SOURCE_DIR)/rtl/applied: $(ECO_SOURCE_DIR)/rtl/applied $(call src,$(WDC8_RTL_PATCHES)) $(WDC8_RTL_SETTING)
	$(call wdc8_patched_rtl,$(WDC8_RTL_PATCHES))

$(WDC8_LAYOUT_SOURCE_DIR)/applied: $(ECO_SOURCE_DIR)/rtl/applied $(call src,$(WDC8_LAYOUT_PATCHES)) $(WDC8_RTL_SETTING)
	$(call wdc8_patched_rtl,$(WDC8_LAYOUT_PATCHES))

# The second patch adds the bench steps for the survivors of the second
# mutant draws of releases 1.1 and 2.0, the third those for the survivors
# of the 2.0 engine's second draw, the fourth those for the port fixes,
# the fifth the table status step at a change of copy
WDC8_TB_PATCHES = wdc8/tb.patch wdc8/tb_survivors.patch wdc8/tb_survivors2.patch wdc8/tb_fixes.patch \
                  wdc8/tb_table_busy.patch

$(WDC8_SOURCE_DIR)/tb/applied: $(ECO_SOURCE_DIR)/tb/applied $(call src,$(WDC8_TB_PATCHES))
	rm -rf $(@D) && mkdir -p $(WDC8_SOURCE_DIR)
	cp -r $(ECO_SOURCE_DIR)/tb $(@D) && rm $(@D)/applied
	for patch in $(WDC8_TB_PATCHES); do \
	  (cd $(WDC8_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

wdc8-sources: $(WDC8_SOURCE_DIR)/rtl/applied $(WDC8_LAYOUT_SOURCE_DIR)/applied $(WDC8_SOURCE_DIR)/tb/applied

# ============================================================
# Layout stages
# ============================================================
# The stage scripts of release 1.x with each level's own settings. The
# engine is placed in build/wdc8_engine and goes on there to GDS. The top
# is placed once on the placed engine's views, for the early run, and
# again in final_layout on the routed engine's views.
WDC8_ENGINE_DIR   = $(BUILD_DIR)/wdc8_engine
WDC8_TOP_PLACED   = $(BUILD_DIR)/wdc8_top
WDC8_TOP_LATE     = $(BUILD_DIR)/wdc8_top/final_layout
WDC8_ENGINE_VIEWS = $(WDC8_ENGINE_DIR)/views
WDC8_HANDOFF      = $(WDC8_ENGINE_DIR)/handoff

WDC8_ENGINE_INPUTS = $(call level_inputs,wdc8_engine)
WDC8_TOP_INPUTS    = $(call level_inputs,wdc8_top)

# $(1) level, $(2) folder, $(3) engine views, $(4) stage, $(5) tool command.
# As in release 1.x, the layout tool's own settings apply from the routed
# engine on, not to the placed layouts of the early runs.
run_wdc8 = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) ENGINE_VIEWS=$(3) \
	LAYOUT_HOOKS=$(if $(filter $(WDC8_TOP_LATE),$(2)),$(LAYOUT_HOOKS)) \
	DESIGN=$(1) RESULTS=$(2) $(5) flow/$(4).tcl > $(2)/$(4).log 2>&1 || { tail -40 $(2)/$(4).log; false; }

# Floorplan to placement: $(1) level, $(2) folder, $(3) engine views,
# $(4) inputs, $(5) the floorplan's further inputs
define wdc8_placed_rules
$(2)/floorplan.odb: $(2)/synth.v $(call src,flow/floorplan.tcl) $(4) $(5)
	$$(call run_wdc8,$(1),$(2),$(3),floorplan,$$(LAYOUT_CHECKED))

$(2)/pdn.odb: $(2)/floorplan.odb $(call src,flow/pdn.tcl) $(4)
	$$(call run_wdc8,$(1),$(2),$(3),pdn,$$(LAYOUT_CHECKED))

$(2)/scan.odb: $(2)/pdn.odb $(call src,flow/scan_swap.tcl) $(4)
	$$(call run_wdc8,$(1),$(2),$(3),scan_swap,$$(LAYOUT_CHECKED))

$(2)/placed.odb: $(2)/scan.odb $(call src,flow/place.tcl) $(4)
	$$(call run_wdc8,$(1),$(2),$(3),place,$$(LAYOUT))

$(2)/placed.def: $(2)/placed.odb ;
endef

$(eval $(call wdc8_placed_rules,wdc8_engine,$(WDC8_ENGINE_DIR),,$(WDC8_ENGINE_INPUTS),))
$(eval $(call wdc8_placed_rules,wdc8_top,$(WDC8_TOP_PLACED),$(WDC8_ENGINE_VIEWS),$(WDC8_TOP_INPUTS),\
  $(WDC8_ENGINE_VIEWS)/wdc8_engine.lef))
$(eval $(call wdc8_placed_rules,wdc8_top,$(WDC8_TOP_LATE),$(WDC8_HANDOFF),$(WDC8_TOP_INPUTS),\
  $(WDC8_HANDOFF)/wdc8_engine.lef $(WDC8_HANDOFF)/wdc8_engine_SS.lib $(WDC8_HANDOFF)/wdc8_engine_FF.lib))

$(WDC8_TOP_LATE)/synth.v: $(WDC8_TOP_PLACED)/synth.v
	mkdir -p $(@D) && cp $< $@

# The placed engine's views, one corner a session
$(WDC8_ENGINE_VIEWS)/wdc8_engine_%.lib: $(WDC8_ENGINE_DIR)/placed.odb $(call src,flow/abstract.tcl) $(WDC8_ENGINE_INPUTS)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DESIGN=wdc8_engine RESULTS=$(WDC8_ENGINE_DIR) CORNER=$* \
	  $(LAYOUT) flow/abstract.tcl > $(WDC8_ENGINE_DIR)/abstract_$*.log 2>&1 || { tail -40 $(WDC8_ENGINE_DIR)/abstract_$*.log; false; }

$(WDC8_ENGINE_VIEWS)/wdc8_engine.lef: $(WDC8_ENGINE_VIEWS)/wdc8_engine_SS.lib ;

wdc8-engine-views: $(foreach corner,SS TT FF,$(WDC8_ENGINE_VIEWS)/wdc8_engine_$(corner).lib)

# Clock tree to GDS and hand-off views, with the 1.x rules; the top reads
# the routed 2.0 engine
GDS_LEF_wdc8_engine   = $(GDS_LEF_wdc_engine)
GDS_CELLS_wdc8_engine = $(CELL_GDS)
GDS_LEF_wdc8_top      = $(CELL_LEF) $(WDC8_HANDOFF)/wdc8_engine.lef
GDS_CELLS_wdc8_top    = $(CELL_GDS) $(WDC8_HANDOFF)/wdc8_engine.gds

$(WDC8_TOP_LATE)/%: ROUTED_ENGINE = $(WDC8_HANDOFF)

$(eval $(call late_rules,wdc8_engine,$(WDC8_ENGINE_DIR),$(WDC8_ENGINE_INPUTS)))
$(eval $(call late_rules,wdc8_top,$(WDC8_TOP_LATE),$(WDC8_TOP_INPUTS)))

# Table status mend of release 2.1 as a functional ECO: the fan-in cones of
# the changed registers from the mended RTL's netlist, which the ECO stage
# builds into the routed top before its repairs
WDC8_ECO_SYNTH = $(BUILD_DIR)/wdc8_top/eco_synth/synth.v
WDC8_ECO_CONES = $(if $(WDC8_TABLE_BUSY_PATCH),$(WDC8_TOP_LATE)/cones.tcl)

$(WDC8_TOP_LATE)/cones.tcl: $(WDC8_ECO_SYNTH) $(WDC8_TOP_LATE)/synth.v $(WDC8_HANDOFF)/wdc8_engine.lef \
                            $(call src,scripts/eco_cones.py wdc8/changed_registers.txt)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $< --layout-netlist $(WDC8_TOP_LATE)/synth.v \
	  --changed wdc8/changed_registers.txt --block-lef wdc8_engine=$(WDC8_HANDOFF)/wdc8_engine.lef \
	  --no-new-registers --out $@

$(WDC8_TOP_LATE)/final.odb: $(WDC8_ECO_CONES)
$(WDC8_TOP_LATE)/final.odb: LATE_ENV += ECO_CONES=$(WDC8_ECO_CONES)

# Bump sources of the top, placed for the bench and early runs, routed for
# the whole run
$(WDC8_TOP_PLACED)/power_sources.toml: $(WDC8_TOP_PLACED)/placed.odb $(call src,flow/power_sources.tcl) $(WDC8_TOP_INPUTS)
	$(call run_wdc8,wdc8_top,$(@D),$(WDC8_ENGINE_VIEWS),power_sources,POWER_STAGE=placed $(LAYOUT))

$(WDC8_TOP_LATE)/power_sources.toml: $(WDC8_TOP_LATE)/final.odb $(call src,flow/power_sources.tcl) $(WDC8_TOP_INPUTS)
	$(call run_wdc8,wdc8_top,$(@D),$(WDC8_HANDOFF),power_sources,$(LAYOUT))

# ------------------------------------------------------------
# Checks, early runs and entry points
# ------------------------------------------------------------
EARLY_INPUT_wdc8_engine = $(WDC8_ENGINE_DIR)/placed.def
EARLY_INPUT_wdc8_top    = $(WDC8_TOP_PLACED)/placed.def
EARLY_VARS_wdc8_top     = -D engine_views=$(WDC8_ENGINE_VIEWS) -D top_dir=$(WDC8_TOP_PLACED)

early-wdc8_engine: $(EARLY_INPUT_wdc8_engine)
early-wdc8_top: $(EARLY_INPUT_wdc8_top) wdc8-engine-views $(WDC8_TOP_PLACED)/power_sources.toml

check-floorplan-wdc8_engine: ENGINE_VIEWS_DIR = $(WDC8_ENGINE_VIEWS)
check-floorplan-wdc8_top: ENGINE_VIEWS_DIR = $(WDC8_ENGINE_VIEWS)

wdc8-engine-placed: $(WDC8_ENGINE_DIR)/placed.def check-floorplan-wdc8_engine
wdc8-top-placed: $(WDC8_TOP_PLACED)/placed.def check-floorplan-wdc8_top

wdc8-engine-routed: $(WDC8_ENGINE_DIR)/final.gds handoff-wdc8_engine
wdc8-top-routed: wdc8-engine-routed $(WDC8_TOP_LATE)/final.gds handoff-wdc8_top $(WDC8_TOP_LATE)/power_sources.toml

# Not phony, so that the pattern rule signoff-% gives its recipe
signoff-wdc8_engine: wdc8-engine-routed wdc8-sources
signoff-wdc8_top: wdc8-top-routed wdc8-sources $(WDC8_ECO_SYNTH)

.PHONY: wdc8-sources wdc8-engine-views wdc8-engine-placed wdc8-top-placed wdc8-engine-routed wdc8-top-routed \
        handoff-wdc8_engine handoff-wdc8_top timing-routed-wdc8_engine timing-routed-wdc8_top

$(WDC8_TOP_PLACED)/placed.png: ENGINE_VIEWS_DIR = $(WDC8_ENGINE_VIEWS)

# ------------------------------------------------------------
# Hand-off folders
# ------------------------------------------------------------
# As for release 1.x: the constraints of every mode and the scan
# description beside the late rules' views
HANDOFF_DIR_wdc8_engine    = $(WDC8_HANDOFF)
HANDOFF_DIR_wdc8_top       = $(WDC8_TOP_LATE)/handoff
SCAN_ENGINE_wdc8_top        = $(HANDOFF_DIR_wdc8_engine)/wdc8_engine_scan.stil
SCAN_ENGINE_OPTION_wdc8_top = --engine-description $(SCAN_ENGINE_wdc8_top)

$(eval $(call handoff_rules,wdc8_engine,$(WDC8_ENGINE_DIR)))
$(eval $(call handoff_rules,wdc8_top,$(WDC8_TOP_LATE)))

handoff-wdc8: handoff-wdc8_engine handoff-wdc8_top $(HANDOFF_DIR_wdc8_engine)/SHA256SUMS $(HANDOFF_DIR_wdc8_top)/SHA256SUMS
	@for folder in $(HANDOFF_DIR_wdc8_engine) $(HANDOFF_DIR_wdc8_top); do \
	  echo "$$folder: $$(wc -l < $$folder/SHA256SUMS) files"; \
	done

.PHONY: handoff-wdc8

# ------------------------------------------------------------
# Bench, coverage and mutants of the eight-engine top
# ------------------------------------------------------------
# The configuration includes the bump sources of the top, so the bench
# run reads those of the placed 2.0 top, as its early run does. The
# second draw (WDC8_BENCH_FLAGS=--seed 2 or as the command takes it) goes
# to a folder of its own.
BENCH_VARS_wdc8_top = -D top_dir=$(WDC8_TOP_PLACED) -D engine_views=$(WDC8_ENGINE_VIEWS)
WDC8_BENCH_OUT ?= $(BUILD_DIR)/signoff/bench_wdc8
WDC8_BENCH_FLAGS ?=

ci-bench-wdc8_top: wdc8-sources $(WDC8_TOP_PLACED)/power_sources.toml

wdc8-bench: wdc8-sources $(WDC8_TOP_PLACED)/power_sources.toml
	$(PIN_CPUS) $(SIGNOFF) signoff/wdc8_top.toml --only lock,design,bench,coverage,mutants \
	  $(BENCH_VARS_wdc8_top) $(WDC8_BENCH_FLAGS) --out $(WDC8_BENCH_OUT)

.PHONY: wdc8-bench

# CI: the 2.0 engine through global placement, its floorplan check and the
# equivalence of its placed netlist with the RTL
ci-flow-wdc8: wdc8-engine-placed equiv-wdc8_engine

.PHONY: ci-flow-wdc8

# ------------------------------------------------------------
# Pictures of the final layouts
# ------------------------------------------------------------
# Copied into the documents by hand, as generated files
$(WDC8_ENGINE_DIR)/final.png: $(WDC8_ENGINE_DIR)/final.def $(call src,flow/picture.tcl)
	DESIGN=wdc8_engine RESULTS=$(@D) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1 || { tail -20 $(@D)/picture_final.log; false; }

$(WDC8_TOP_LATE)/final.png: $(WDC8_TOP_LATE)/final.def $(call src,flow/picture.tcl)
	DESIGN=wdc8_top RESULTS=$(@D) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(WDC8_HANDOFF) QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1 || { tail -20 $(@D)/picture_final.log; false; }

wdc8-pictures: $(WDC8_ENGINE_DIR)/final.png $(WDC8_TOP_LATE)/final.png
	cp $(WDC8_ENGINE_DIR)/final.png doc/img/wdc8_engine_final.png
	cp $(WDC8_TOP_LATE)/final.png doc/img/wdc8_top_final.png

.PHONY: wdc8-pictures
