# ============================================================
# flow.mk  Layout stages of the engine and the top
# ============================================================

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) ENGINE_VIEWS=$(BUILD_DIR)/wdc_engine/views

run_stage = $(LAYOUT_ENV) DESIGN=$* RESULTS=$(@D) $(2) flow/$(1).tcl \
	> $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; false; }

STAGE_INPUTS = flow/libraries.tcl flow/%.cfg.tcl constraints/%.sdc

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------
$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/synth.v flow/floorplan.tcl $(STAGE_INPUTS)
	$(call run_stage,floorplan,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/pdn.odb: $(BUILD_DIR)/%/floorplan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(call run_stage,pdn,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/scan.odb: $(BUILD_DIR)/%/pdn.odb flow/scan_swap.tcl $(STAGE_INPUTS)
	$(call run_stage,scan_swap,$(LAYOUT_CHECKED))

$(BUILD_DIR)/%/placed.odb: $(BUILD_DIR)/%/scan.odb flow/place.tcl $(STAGE_INPUTS)
	$(call run_stage,place,$(LAYOUT))

$(BUILD_DIR)/%/placed.def: $(BUILD_DIR)/%/placed.odb ;

# The top places the engine by its abstract
$(BUILD_DIR)/wdc_top/floorplan.odb: $(BUILD_DIR)/wdc_engine/views/wdc_engine.lef

# ------------------------------------------------------------
# Engine views for the top, one corner a session
# ------------------------------------------------------------
$(BUILD_DIR)/wdc_engine/views/wdc_engine_%.lib: $(BUILD_DIR)/wdc_engine/placed.odb flow/abstract.tcl
	mkdir -p $(@D)
	$(LAYOUT_ENV) DESIGN=wdc_engine RESULTS=$(BUILD_DIR)/wdc_engine CORNER=$* $(LAYOUT) flow/abstract.tcl \
	  > $(BUILD_DIR)/wdc_engine/abstract_$*.log 2>&1 || { tail -40 $(BUILD_DIR)/wdc_engine/abstract_$*.log; false; }

$(BUILD_DIR)/wdc_engine/views/wdc_engine.lef: $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib ;

engine-views: $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib $(BUILD_DIR)/wdc_engine/views/wdc_engine_TT.lib \
              $(BUILD_DIR)/wdc_engine/views/wdc_engine_FF.lib

# ------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------
$(BUILD_DIR)/%/placed.png: $(BUILD_DIR)/%/placed.def flow/picture.tcl
	DESIGN=$* RESULTS=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(BUILD_DIR)/wdc_engine/views QT_QPA_PLATFORM=offscreen \
	  $(PIN_CPUS) openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }

# ------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------
check-floorplan-%: $(BUILD_DIR)/%/placed.def scripts/check_floorplan.tcl
	DESIGN=$* DEF=$(BUILD_DIR)/$*/placed.def PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(BUILD_DIR)/wdc_engine/views \
	  $(PIN_CPUS) openroad -exit scripts/check_floorplan.tcl

# The check must fail on a layout whose fine index is turned upside down
check-floorplan-fault: $(BUILD_DIR)/wdc_engine/placed.def scripts/check_floorplan.tcl
	sed -E 's/(- u_fine_index[^ ]* fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N /\1 FS /' \
	  $(BUILD_DIR)/wdc_engine/placed.def > $(BUILD_DIR)/wdc_engine/fault_orientation.def
	! DESIGN=wdc_engine DEF=$(BUILD_DIR)/wdc_engine/fault_orientation.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN_CPUS) openroad -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/wdc_engine/fault_orientation.log 2>&1
	grep -q '^FAIL fine_index' $(BUILD_DIR)/wdc_engine/fault_orientation.log

# ------------------------------------------------------------
# Placed timing in every mode
# ------------------------------------------------------------
MODES = func shift capture mbist

timing-%: $(BUILD_DIR)/%/placed.odb flow/report_timing.tcl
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
early-wdc_top: $(EARLY_INPUT_wdc_top) engine-views

early-inputs: $(EARLY_INPUT_wdc_engine) $(EARLY_INPUT_wdc_top) engine-views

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

.PHONY: engine-views engine-placed top-placed ci-flow check-floorplan-fault early-inputs
.SECONDARY:
