# ============================================================
# flow.mk  Layout stages of the engine and the top
# ============================================================

# Engine views of the placed top and its floorplan check
ENGINE_VIEWS_DIR ?= $(BUILD_DIR)/wdc_engine/views
LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) ENGINE_VIEWS=$(BUILD_DIR)/wdc_engine/views

run_stage = $(LAYOUT_ENV) DESIGN=$* RESULTS=$(@D) $(2) flow/$(1).tcl \
	> $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; false; }

STAGE_INPUTS = $(call src,flow/libraries.tcl flow/levels.tcl flow/stage.tcl flow/%.cfg.tcl constraints/%.sdc) $(LAYOUT_HOOKS_STAMP)

# A release 2.0 level takes the constraints of its release 1.x level and
# its settings on top of that level's
sdc_of = constraints/$(patsubst wdc8_%,wdc_%,$(1)).sdc
cfg_of = $(if $(filter wdc8_%,$(1)),flow/$(patsubst wdc8_%,wdc_%,$(1)).cfg.tcl) flow/$(1).cfg.tcl
level_inputs = $(call src,flow/libraries.tcl flow/levels.tcl flow/stage.tcl $(call cfg_of,$(1)) $(call sdc_of,$(1))) $(LAYOUT_HOOKS_STAMP)

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------
$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/synth.v $(call src,flow/floorplan.tcl) $(STAGE_INPUTS)
	$(call run_stage,floorplan,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/pdn.odb: $(BUILD_DIR)/%/floorplan.odb $(call src,flow/pdn.tcl) $(STAGE_INPUTS)
	$(call run_stage,pdn,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/scan.odb: $(BUILD_DIR)/%/pdn.odb $(call src,flow/scan_swap.tcl) $(STAGE_INPUTS)
	$(call run_stage,scan_swap,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/placed.odb: $(BUILD_DIR)/%/scan.odb $(call src,flow/place.tcl) $(STAGE_INPUTS)
	$(call run_stage,place,$(LAYOUT))

$(BUILD_DIR)/%/placed.def: $(BUILD_DIR)/%/placed.odb ;

# The top places the engine by its abstract
$(BUILD_DIR)/wdc_top/floorplan.odb: $(BUILD_DIR)/wdc_engine/views/wdc_engine.lef

# ------------------------------------------------------------
# Engine views for the top, one corner a session
# ------------------------------------------------------------
$(BUILD_DIR)/wdc_engine/views/wdc_engine_%.lib: $(BUILD_DIR)/wdc_engine/placed.odb $(call src,flow/abstract.tcl)
	mkdir -p $(@D)
	$(LAYOUT_ENV) DESIGN=wdc_engine RESULTS=$(BUILD_DIR)/wdc_engine CORNER=$* $(LAYOUT) flow/abstract.tcl \
	  > $(BUILD_DIR)/wdc_engine/abstract_$*.log 2>&1 || { tail -40 $(BUILD_DIR)/wdc_engine/abstract_$*.log; false; }

$(BUILD_DIR)/wdc_engine/views/wdc_engine.lef: $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib ;

engine-views: $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib $(BUILD_DIR)/wdc_engine/views/wdc_engine_TT.lib \
              $(BUILD_DIR)/wdc_engine/views/wdc_engine_FF.lib

# ------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------
$(BUILD_DIR)/%/placed.png: $(BUILD_DIR)/%/placed.def $(call src,flow/picture.tcl)
	DESIGN=$* RESULTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }

# ------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------
check-floorplan-%: $(BUILD_DIR)/%/placed.def $(call src,scripts/check_floorplan.tcl scripts/read_layout.tcl)
	DESIGN=$* DEF=$(BUILD_DIR)/$*/placed.def PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) \
	  $(PIN_CPUS) openroad -exit scripts/check_floorplan.tcl

# The check must fail on a layout whose fine index is turned upside down
check-floorplan-fault: $(BUILD_DIR)/wdc_engine/placed.def $(call src,scripts/check_floorplan.tcl scripts/read_layout.tcl)
	sed -E 's/(- u_fine_index[^ ]* fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N /\1 FS /' \
	  $(BUILD_DIR)/wdc_engine/placed.def > $(BUILD_DIR)/wdc_engine/fault_orientation.def
	! DESIGN=wdc_engine DEF=$(BUILD_DIR)/wdc_engine/fault_orientation.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) openroad -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/wdc_engine/fault_orientation.log 2>&1
	grep -q '^FAIL fine_index' $(BUILD_DIR)/wdc_engine/fault_orientation.log

# ------------------------------------------------------------
# Placed timing in every mode
# ------------------------------------------------------------
MODES = func shift capture mbist

timing-%: $(BUILD_DIR)/%/placed.odb $(call src,flow/report_timing.tcl)
	for mode in $(MODES); do \
	  $(LAYOUT_ENV) DESIGN=$* RESULTS=$(BUILD_DIR)/$* SIGNOFF_MODE=$$mode $(LAYOUT) flow/report_timing.tcl \
	    > $(BUILD_DIR)/$*/timing_$$mode.log 2>&1 || { tail -20 $(BUILD_DIR)/$*/timing_$$mode.log; exit 1; }; \
	  echo "$* $$mode: `grep -h -E '^(worst slack|tns)' $(BUILD_DIR)/$*/timing_$$mode.rpt | tr '\n' ' '`"; \
	done

# ------------------------------------------------------------
# Inputs of the early sign-off runs
# ------------------------------------------------------------
# Each level is judged on its placed DEF. The top's run also reads the
# engine's LEF and its three timing views.
EARLY_INPUT_wdc_engine = $(BUILD_DIR)/wdc_engine/placed.def
EARLY_INPUT_wdc_top    = $(BUILD_DIR)/wdc_top/placed.def

early-wdc_engine: $(EARLY_INPUT_wdc_engine)
early-wdc_top: $(EARLY_INPUT_wdc_top) engine-views $(BUILD_DIR)/wdc_top/power_sources.toml

# The top's early run reads the placed engine's views and the placed top
EARLY_VARS_wdc_top = -D engine_views=$(BUILD_DIR)/wdc_engine/views -D top_dir=$(BUILD_DIR)/wdc_top

$(BUILD_DIR)/wdc_top/power_sources.toml: $(BUILD_DIR)/wdc_top/placed.odb $(call src,flow/power_sources.tcl flow/wdc_top.cfg.tcl)
	$(LAYOUT_ENV) DESIGN=wdc_top RESULTS=$(@D) POWER_STAGE=placed $(LAYOUT) flow/power_sources.tcl \
	  > $(@D)/power_sources.log 2>&1 || { tail -20 $(@D)/power_sources.log; false; }

early-inputs: $(EARLY_INPUT_wdc_engine) $(EARLY_INPUT_wdc_top) engine-views

# ============================================================
# Stages after placement (outside CI)
# ============================================================
# The engine goes on from its placed database. The top starts again from
# its netlist in a folder of its own, on the routed engine's abstract and
# timing views, since the placed engine's abstract blocks its whole area
# on every layer that it uses, pins included.
ROUTED_ENGINE = $(BUILD_DIR)/wdc_engine/handoff
LATE_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) ENGINE_VIEWS=$(ROUTED_ENGINE) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

LAYOUT_DIR_wdc_engine = $(BUILD_DIR)/wdc_engine
LAYOUT_DIR_wdc_top    = $(BUILD_DIR)/wdc_top/final_layout

# $(1) level, $(2) stage script, $(3) tool command
run_late = $(LATE_ENV) DESIGN=$(1) RESULTS=$(@D) $(3) flow/$(2).tcl \
	> $(@D)/$(2).log 2>&1 || { tail -40 $(@D)/$(2).log; false; }

TOP_LATE = $(LAYOUT_DIR_wdc_top)
TOP_INPUTS = $(call level_inputs,wdc_top)

$(TOP_LATE)/synth.v: $(BUILD_DIR)/wdc_top/synth.v
	mkdir -p $(@D) && cp $< $@

$(TOP_LATE)/floorplan.odb: $(TOP_LATE)/synth.v $(call src,flow/floorplan.tcl) $(TOP_INPUTS) $(ROUTED_ENGINE)/wdc_engine.lef \
                           $(ROUTED_ENGINE)/wdc_engine_SS.lib $(ROUTED_ENGINE)/wdc_engine_FF.lib
	$(call run_late,wdc_top,floorplan,$(LAYOUT_CHECKED))

$(TOP_LATE)/pdn.odb: $(TOP_LATE)/floorplan.odb $(call src,flow/pdn.tcl) $(TOP_INPUTS)
	$(call run_late,wdc_top,pdn,$(LAYOUT_CHECKED))

$(TOP_LATE)/scan.odb: $(TOP_LATE)/pdn.odb $(call src,flow/scan_swap.tcl) $(TOP_INPUTS)
	$(call run_late,wdc_top,scan_swap,$(LAYOUT_CHECKED))

$(TOP_LATE)/placed.odb: $(TOP_LATE)/scan.odb $(call src,flow/place.tcl) $(TOP_INPUTS)
	$(call run_late,wdc_top,place,$(LAYOUT))

# Scan, clock tree, routing and the sign-off files of one level
define late_rules
$(2)/stitched.odb: $(2)/placed.odb $(call src,flow/scan_stitch.tcl) $(3)
	$$(call run_late,$(1),scan_stitch,$$(LAYOUT))

$(2)/cts.odb: $(2)/stitched.odb $(call src,flow/cts.tcl) $(3)
	$$(call run_late,$(1),cts,$$(LAYOUT))

$(2)/grouted.odb: $(2)/cts.odb $(call src,flow/global_route.tcl) $(3)
	$$(call run_late,$(1),global_route,$$(LAYOUT))

$(2)/routed.odb: $(2)/grouted.odb $(call src,flow/detail_route.tcl) $(3)
	$$(call run_late,$(1),detail_route,$$(LAYOUT))

$(2)/routed.def: $(2)/routed.odb ;

$(2)/final.odb: $(2)/routed.odb $(call src,flow/eco.tcl) $(3)
	$$(call run_late,$(1),eco,$$(LAYOUT))

$(2)/final.def: $(2)/final.odb ;

$(2)/final.v: $(2)/final.odb $(call src,flow/final.tcl flow/extract.tcl) $(3)
	$$(call run_late,$(1),final,$$(LAYOUT))

$(2)/final.spef $(2)/final.sdc: $(2)/final.v ;

$(2)/final.gds: $(2)/final.def $$(call src,flow/stream_gds.py) $$(filter %.gds,$$(GDS_CELLS_$(1)))
	QT_QPA_PLATFORM=offscreen $$(PIN_CPUS) klayout -zz -r flow/stream_gds.py \
	  -rd design_def=$$< -rd out=$$@ -rd top=$(1) -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(abspath $$(GDS_LEF_$(1)))" -rd layouts="$$(GDS_CELLS_$(1))" -rd empty='fakeram_.*' \
	  > $(2)/stream_gds.log 2>&1 || { tail -20 $(2)/stream_gds.log; false; }

# Hand-off views, one session a corner, from the SDC without its driving
# cells. The LEF comes with the slow corner's view.
$(2)/handoff/$(1)_%.lib: $(2)/final.spef $(call src,flow/handoff.tcl)
	mkdir -p $$(@D)
	$$(LATE_ENV) DESIGN=$(1) RESULTS=$(2) CORNER=$$* $$(LAYOUT) flow/handoff.tcl \
	  > $(2)/handoff_$$*.log 2>&1 || { tail -40 $(2)/handoff_$$*.log; false; }

$(2)/handoff/$(1).lef: $(2)/handoff/$(1)_SS.lib ;

# GDS, netlist and SPEF are the final files. The kit has one set of
# extraction rules, so the one SPEF serves SS, TT and FF alike.
$(2)/handoff/$(1).%: $(2)/final.%
	mkdir -p $$(@D) && cp $$< $$@

# The views that the top's layout and sign-off read, with the netlist and
# SPEF. make handoff (flow/handoff.mk) adds the constraints of each mode
# and the scan description.
handoff-$(1): $(addprefix $(2)/handoff/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef)

# Routed timing from the extracted SPEF, every mode at SS and FF, one
# session each
timing-routed-$(1): $(2)/final.spef $(call src,flow/report_timing.tcl)
	for corner in SS FF; do for mode in $$(MODES); do \
	  $$(LATE_ENV) DESIGN=$(1) RESULTS=$(2) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner STAGE=final $$(LAYOUT) flow/report_timing.tcl \
	    > $(2)/timing_routed_$$$${mode}_$$$$corner.log 2>&1 || { tail -20 $(2)/timing_routed_$$$${mode}_$$$$corner.log; exit 1; }; \
	  echo "$(1) $$$$mode $$$$corner: `grep -h -E '^(worst slack|tns)' $(2)/timing_routed_$$$${mode}_$$$$corner.rpt | tr '\n' ' '`"; \
	done; done
endef

# ------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------
# Cells stay instances, from the kit's layouts and, at the top, the
# routed engine's GDS. The SRAMs have no layout in the kit.
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
GDS_LEF_wdc_engine   = $(CELL_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_LEF_wdc_top      = $(CELL_LEF) $(ROUTED_ENGINE)/wdc_engine.lef
GDS_CELLS_wdc_engine = $(CELL_GDS)
GDS_CELLS_wdc_top    = $(CELL_GDS) $(ROUTED_ENGINE)/wdc_engine.gds

$(eval $(call late_rules,wdc_engine,$(LAYOUT_DIR_wdc_engine),$(call level_inputs,wdc_engine)))
$(eval $(call late_rules,wdc_top,$(LAYOUT_DIR_wdc_top),$(TOP_INPUTS)))

# ------------------------------------------------------------
# IR-drop sources of the top
# ------------------------------------------------------------
$(TOP_LATE)/power_sources.toml: $(TOP_LATE)/final.odb $(call src,flow/power_sources.tcl flow/wdc_top.cfg.tcl)
	$(LATE_ENV) DESIGN=wdc_top RESULTS=$(@D) $(LAYOUT) flow/power_sources.tcl \
	  > $(@D)/power_sources.log 2>&1 || { tail -20 $(@D)/power_sources.log; false; }

# ------------------------------------------------------------
# Pictures of the final layouts
# ------------------------------------------------------------
# Copied into the documents by hand, as generated files
$(BUILD_DIR)/wdc_engine/final.png: $(BUILD_DIR)/wdc_engine/final.def $(call src,flow/picture.tcl)
	DESIGN=wdc_engine RESULTS=$(@D) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1 || { tail -20 $(@D)/picture_final.log; false; }

$(TOP_LATE)/final.png: $(TOP_LATE)/final.def $(call src,flow/picture.tcl)
	DESIGN=wdc_top RESULTS=$(@D) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(ROUTED_ENGINE) QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1 || { tail -20 $(@D)/picture_final.log; false; }

pictures: $(BUILD_DIR)/wdc_engine/final.png $(TOP_LATE)/final.png
	cp $(BUILD_DIR)/wdc_engine/final.png doc/img/wdc_engine_final.png
	cp $(TOP_LATE)/final.png doc/img/wdc_top_final.png

# ------------------------------------------------------------
# Entry points
# ------------------------------------------------------------
engine-placed: $(BUILD_DIR)/wdc_engine/placed.def check-floorplan-wdc_engine
top-placed: $(BUILD_DIR)/wdc_top/placed.def check-floorplan-wdc_top

# CI: the engine through global placement, its floorplan check and the
# equivalence of its placed netlist with the RTL. The stages stop on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: engine-placed equiv-wdc_engine check-floorplan-fault

# Both levels to GDS and their hand-off views, the engine first
engine-routed: $(LAYOUT_DIR_wdc_engine)/final.gds handoff-wdc_engine
top-routed: engine-routed $(LAYOUT_DIR_wdc_top)/final.gds handoff-wdc_top $(TOP_LATE)/power_sources.toml

.PHONY: pictures engine-views engine-placed top-placed ci-flow check-floorplan-fault early-inputs engine-routed top-routed \
        handoff-wdc_engine handoff-wdc_top timing-routed-wdc_engine timing-routed-wdc_top
