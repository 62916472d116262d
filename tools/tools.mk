# ============================================================
# tools.mk  Synthesis, layout and equivalence tool commands
# ============================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
BUILD_DIR    ?= build
CPUS         ?= 0-7
PIN_CPUS      = taskset -c $(CPUS)

SYNTH  = $(PIN_CPUS) gatesyn
EQUIV  = $(PIN_CPUS) eqcheck

# Stages up to the scan swap run under --no-guess, which stops at anything
# dropped or guessed, such as a constraint whose object matches nothing.
# The engine's scan outputs are tied low until the chains are stitched, so
# its view has no arc to them (STA-9716). Placement judges unconstrained
# endpoints itself (STA-9764 passes here), and runs without the end checks,
# which take the gated clocks' pulse widths before the tree is built.
LAYOUT_CHECKED = $(PIN_CPUS) laypnr --no-guess --allow 'STA-9716:scan_out,STA-9764' -exit
LAYOUT         = $(PIN_CPUS) laypnr -exit

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
# The engine reads only its own files, as its design description lists
# them, so that a change at the top does not rebuild it
RTL_SOURCES    ?= rtl/wdc_pkg.sv $(filter-out rtl/wdc_pkg.sv,$(wildcard rtl/*.sv))
ENGINE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wdc_engine.json"))["files"]))')
TOP_SOURCES    ?= $(RTL_SOURCES)

SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Share by which SLVT twins count as larger; set so that SLVT stays under 25% of cells
LEAK_PRICE ?= 0.04

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(LEAK_PRICE)

# $(1) top module, $(2) sources, $(3) SDC, $(4) macro views, $(5) black boxes
define synthesize
mkdir -p $(@D)
$(SYNTH_ENV) SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(2)" \
  SYNTH_SDC=$(3) SYNTH_MACRO_LIBS="$(4)" SYNTH_BLACKBOXES="$(5)" \
  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
grep -E 'FLOW-040' $(@D)/synth.log
endef

$(BUILD_DIR)/wdc_engine/synth.v: $(call src,$(ENGINE_SOURCES) constraints/wdc_engine.sdc tools/synth.tcl)
	$(call synthesize,wdc_engine,$(ENGINE_SOURCES),constraints/wdc_engine.sdc,$(SRAM_LIBS),)

# The top reads the placed engine's timing view in place of its RTL
$(BUILD_DIR)/wdc_top/synth.v: $(call src,$(TOP_SOURCES) constraints/wdc_top.sdc tools/synth.tcl) $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib
	$(call synthesize,wdc_top,$(TOP_SOURCES),constraints/wdc_top.sdc,$(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib,wdc_engine)

# The release 1.1 top, from the patched copy of the RTL, as the 1.0 top
$(BUILD_DIR)/wdc_top_eco/synth.v: $(BUILD_DIR)/eco/rtl/applied $(call src,constraints/wdc_top.sdc tools/synth.tcl) $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib
	$(call synthesize,wdc_top,$(ECO_TOP_SOURCES),constraints/wdc_top.sdc,$(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib,wdc_engine)

# Release 2.0, the eight-engine derivative, from its patched copy of the
# 1.1 RTL: the engine on its own files, the top on the placed engine's view
$(BUILD_DIR)/wdc8_engine/synth.v: $(BUILD_DIR)/wdc8/rtl/applied $(call src,constraints/wdc_engine.sdc tools/synth.tcl)
	$(call synthesize,wdc8_engine,$(WDC8_ENGINE_SOURCES),constraints/wdc_engine.sdc,$(SRAM_LIBS),)

# The 2.1 top is laid out from its RTL before the table status mend, and
# the mended RTL's netlist gives the ECO its cones and sign-off its
# synthesized netlist
$(BUILD_DIR)/wdc8_top/synth.v: $(BUILD_DIR)/wdc8/layout_rtl/applied $(call src,constraints/wdc_top.sdc tools/synth.tcl) $(BUILD_DIR)/wdc8_engine/views/wdc8_engine_SS.lib
	$(call synthesize,wdc8_top,$(WDC8_TOP_LAYOUT_SOURCES),constraints/wdc_top.sdc,$(BUILD_DIR)/wdc8_engine/views/wdc8_engine_SS.lib,wdc8_engine)

$(BUILD_DIR)/wdc8_top/eco_synth/synth.v: $(BUILD_DIR)/wdc8/rtl/applied $(call src,constraints/wdc_top.sdc tools/synth.tcl) $(BUILD_DIR)/wdc8_engine/views/wdc8_engine_SS.lib
	$(call synthesize,wdc8_top,$(WDC8_TOP_SOURCES),constraints/wdc_top.sdc,$(BUILD_DIR)/wdc8_engine/views/wdc8_engine_SS.lib,wdc8_engine)

# ------------------------------------------------------------
# Equivalence of the engine's placed netlist with the RTL
# ------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with the inputs one folder below.
# Scan flops are compared with scan_en held low. An x in the reference
# (such as a read past the end of an array) stops the target at once,
# since the proof would otherwise search to its time limit. Constant x
# defaults of the reference's own case multiplexers are not such values.
SS_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_LIBS = $(SS_LIBS) $(SRAM_LIBS)
comma  := ,

# $(1) engine level, $(2) its sources
define equivalence_rules
$(BUILD_DIR)/$(1)/equivalence.pass: EQ_DIR = $(realpath $(BUILD_DIR))/$(1)/eqcheck
$(BUILD_DIR)/$(1)/equivalence.pass: $(BUILD_DIR)/$(1)/placed.odb
	rm -rf $$(EQ_DIR) && mkdir -p $$(EQ_DIR)/in
	$$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(EQ_LIBS)) --threads $$(THREADS) \
	  -o $$(EQ_DIR)/in/ref.v --findings $$(EQ_DIR)/in/ref.findings $(2) > $$(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $$(EQ_DIR)/ref.log; false; }
	! grep -E '^(x|undriven|full_case|parallel_case) ' $$(EQ_DIR)/in/ref.findings | grep -v '^x Const ' \
	  || { echo "the RTL leaves values open (above), which the proof cannot pair"; false; }
	cp $(BUILD_DIR)/$(1)/placed.v $$(EQ_DIR)/in/net.v
	cp -r $(BUILD_DIR)/$(1)/stages $$(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(subst $$() ,$$(comma) ,$$(strip $$(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $$(THREADS)"; \
	  echo "budget_wall_s: 1200"; } > $$(EQ_DIR)/job.yaml
	cd $$(EQ_DIR) && $$(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; false; }
	tail -3 $$(EQ_DIR)/eqcheck.log
	touch $$@

equiv-$(1): $(BUILD_DIR)/$(1)/equivalence.pass
endef

# The release 2.0 engine reads its sources once they are patched
$(eval $(call equivalence_rules,wdc_engine,$(ENGINE_SOURCES)))
$(eval $(call equivalence_rules,wdc8_engine,$$(WDC8_ENGINE_SOURCES)))
$(BUILD_DIR)/wdc8_engine/equivalence.pass: $(BUILD_DIR)/wdc8/rtl/applied

.PHONY: equiv-wdc_engine equiv-wdc8_engine

# ------------------------------------------------------------
# Layout options of this tool alone
# ------------------------------------------------------------
# The layout scripts call these for settings that OpenROAD names otherwise
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_HOOKS_STAMP = $(call src,$(LAYOUT_HOOKS))

# ------------------------------------------------------------
# Cells by unit of the 1.1 and 2.0 tops
# ------------------------------------------------------------
# Each top is synthesized again with the units that it instantiates kept
# as modules, on the libraries, constraints and engine view of its flat
# rule. No logic is optimized across the unit borders, so the totals
# differ a little from the flat netlist, which is counted beside them.
COUNT_DIR   ?= $(BUILD_DIR)/module_counts
COUNT_UNITS ?= wdc_req_port wdc_scheduler wdc_coarse_index wdc_order_queue wdc_return_path \
               wdc_axi_master wdc_ahb_slave wdc_cfg_crossing wdc_top_regs wdc_error_log \
               wdc_bist_ctrl wdc_tap wdc_reset_sync

# Engine views and flat netlists, which may be read from another build
ENGINE_VIEW_wdc_top_eco ?= $(BUILD_DIR)/wdc_engine/views/wdc_engine_SS.lib
ENGINE_VIEW_wdc8_top    ?= $(BUILD_DIR)/wdc8_engine/views/wdc8_engine_SS.lib
FLAT_SYNTH_wdc_top_eco  ?= $(BUILD_DIR)/wdc_top_eco/synth.v
FLAT_SYNTH_wdc8_top     ?= $(BUILD_DIR)/wdc8_top/eco_synth/synth.v

COUNT_TOP_wdc_top_eco     = wdc_top
COUNT_TOP_wdc8_top        = wdc8_top
COUNT_ENGINE_wdc_top_eco  = wdc_engine
COUNT_ENGINE_wdc8_top     = wdc8_engine
COUNT_SOURCES_wdc_top_eco = $(ECO_TOP_SOURCES)
COUNT_SOURCES_wdc8_top    = $(WDC8_TOP_SOURCES)

# Cells and registers that synthesis reports in the log beside a netlist
# ($(1)); the count must match them
synth_totals = $$(sed -nE 's/.*FLOW-040\] ([0-9]+) cells, ([0-9]+) of them registers.*/--cells \1 --registers \2/p' $(dir $(1))synth.log | grep .)

# $(1) level, $(2) netlist, $(3) count file
count_cells = totals=$(call synth_totals,$(2)) || { echo "no cell count in $(dir $(2))synth.log"; false; } && \
	python3 scripts/module_counts.py count --netlist $(2) --top $(COUNT_TOP_$(1)) \
	  --liberty $(SS_LIBS) --macro $(ENGINE_VIEW_$(1)) $$totals -o $(3)

$(COUNT_DIR)/wdc_top_eco/synth.v: $(BUILD_DIR)/eco/rtl/applied $(ENGINE_VIEW_wdc_top_eco)
$(COUNT_DIR)/wdc8_top/synth.v: $(BUILD_DIR)/wdc8/rtl/applied $(ENGINE_VIEW_wdc8_top)

$(COUNT_DIR)/%/synth.v: $(call src,constraints/wdc_top.sdc tools/synth.tcl tools/synth_modules.tcl)
	mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_TOP=$(COUNT_TOP_$*) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(COUNT_SOURCES_$*)" \
	  SYNTH_SDC=constraints/wdc_top.sdc SYNTH_MACRO_LIBS="$(ENGINE_VIEW_$*)" \
	  SYNTH_BLACKBOXES="$(COUNT_ENGINE_$*)" SYNTH_KEEP_MODULES="$(COUNT_UNITS)" \
	  $(SYNTH) tools/synth_modules.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	grep -E 'FLOW-040' $(@D)/synth.log

$(COUNT_DIR)/%/units.tsv: $(COUNT_DIR)/%/synth.v $(call src,scripts/module_counts.py)
	$(call count_cells,$*,$<,$@)

$(COUNT_DIR)/wdc_top_eco/flat.tsv: $(FLAT_SYNTH_wdc_top_eco)
$(COUNT_DIR)/wdc8_top/flat.tsv: $(FLAT_SYNTH_wdc8_top)

$(COUNT_DIR)/%/flat.tsv: $(call src,scripts/module_counts.py)
	mkdir -p $(@D)
	$(call count_cells,$*,$(FLAT_SYNTH_$*),$@)

$(COUNT_DIR)/units.txt: $(foreach level,wdc_top_eco wdc8_top,$(COUNT_DIR)/$(level)/units.tsv $(COUNT_DIR)/$(level)/flat.tsv)
	python3 scripts/module_counts.py compare \
	  --base $(COUNT_DIR)/wdc_top_eco/units.tsv --base-flat $(COUNT_DIR)/wdc_top_eco/flat.tsv --base-engines 6 \
	  --new $(COUNT_DIR)/wdc8_top/units.tsv --new-flat $(COUNT_DIR)/wdc8_top/flat.tsv --new-engines 8 -o $@
	cat $@

module-counts: $(COUNT_DIR)/units.txt

# A damaged copy of the 2.0 netlist, one flip-flop short, must fail the
# match with the synthesis totals
module-counts-fault: $(COUNT_DIR)/wdc8_top/synth.v
	rm -rf $(COUNT_DIR)/fault && mkdir -p $(COUNT_DIR)/fault
	cp $(COUNT_DIR)/wdc8_top/synth.log $(COUNT_DIR)/fault/synth.log
	awk 'cut == 0 && /^ +DFFHQNx1_ASAP7_75t_R / { cut = 1 } cut == 1 { if (/^ +\);/) cut = 2; next } { print }' \
	  $< > $(COUNT_DIR)/fault/synth.v
	! { $(call count_cells,wdc8_top,$(COUNT_DIR)/fault/synth.v,$(COUNT_DIR)/fault/units.tsv); } \
	  > $(COUNT_DIR)/fault/count.log 2>&1 || { echo "the count passed a netlist without one of its flip-flops"; false; }
	grep 'counted, synthesis reported' $(COUNT_DIR)/fault/count.log

.PHONY: module-counts module-counts-fault
