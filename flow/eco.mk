# ============================================================
# eco.mk  Release 1.1, the error log as a functional ECO
# ============================================================

# The committed rtl/ and tb/ stay those of release 1.0. The ECO's RTL and
# bench are patches that apply to a copy, and the ECO's layout starts
# from the routed 1.0 top, which these rules rebuild when it is missing.
ECO_SOURCE_DIR = $(BUILD_DIR)/eco
ECO_LAYOUT     = $(BUILD_DIR)/wdc_top/eco_layout
ECO_SYNTH_DIR  = $(BUILD_DIR)/wdc_top_eco
ECO_HANDOFF    = $(ECO_LAYOUT)/handoff
ECO_TB_FILES   = $(wildcard tb/*.sv tb/*.rst tb/models/*.v tb/gate/*.sv)

# Files of the patched top, as its design description lists them
ECO_TOP_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wdc_top_eco.json"))["files"]))')

# ------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------
# The RTL and the bench are patched apart, so that a change of the bench
# alone does not start synthesis and the ECO stages again
$(ECO_SOURCE_DIR)/rtl/applied: $(call src,$(RTL_SOURCES) eco/rtl.patch)
	rm -rf $(@D) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl $(ECO_SOURCE_DIR)/
	cd $(ECO_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/eco/rtl.patch
	touch $@

$(ECO_SOURCE_DIR)/tb/applied: $(call src,$(ECO_TB_FILES) eco/tb.patch)
	rm -rf $(@D) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r tb $(ECO_SOURCE_DIR)/
	cd $(ECO_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --batch < $(CURDIR)/eco/tb.patch
	touch $@

eco-sources: $(ECO_SOURCE_DIR)/rtl/applied $(ECO_SOURCE_DIR)/tb/applied

# ------------------------------------------------------------
# Bench, coverage and mutants of the patched RTL
# ------------------------------------------------------------
# As for release 1.0, the bench reads the bump sources of the placed top
eco-bench: eco-sources $(BUILD_DIR)/wdc_top/power_sources.toml
	$(PIN_CPUS) $(SIGNOFF) signoff/wdc_top_eco.toml --only lock,design,bench,coverage,mutants \
	  -D engine_views=$(BUILD_DIR)/wdc_engine/views -D eco_dir=$(BUILD_DIR)/wdc_top \
	  --out $(BUILD_DIR)/signoff/bench_eco

# Constraints of the patched top on its synthesized netlist, with the
# placed engine's views, since CI routes no top
early-wdc_top_eco: $(ECO_SYNTH_DIR)/synth.v $(BUILD_DIR)/wdc_top/power_sources.toml engine-views
	$(PIN_CPUS) $(SIGNOFF) signoff/wdc_top_eco.toml --early $< \
	  -D engine_views=$(BUILD_DIR)/wdc_engine/views -D eco_dir=$(BUILD_DIR)/wdc_top --out $(BUILD_DIR)/signoff/early_wdc_top_eco

# ------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------
ECO_ENV    = $(LATE_ENV) DESIGN=wdc_top RESULTS=$(ECO_LAYOUT) START_DIR=$(TOP_LATE)
ECO_INPUTS = $(TOP_INPUTS) $(call src,flow/eco_common.tcl)

# $(1) stage script
run_eco = $(ECO_ENV) $(LAYOUT) flow/$(1).tcl > $(ECO_LAYOUT)/$(1).log 2>&1 \
	|| { tail -40 $(ECO_LAYOUT)/$(1).log; false; }

$(ECO_LAYOUT)/start.odb: $(TOP_LATE)/final.odb
	mkdir -p $(@D) && cp $< $@

# Fan-in cones of the new and changed registers, from the patched netlist
$(ECO_LAYOUT)/cones.tcl: $(ECO_SYNTH_DIR)/synth.v $(TOP_LATE)/final.v $(call src,scripts/eco_cones.py eco/changed_registers.txt)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $< --layout-netlist $(TOP_LATE)/final.v \
	  --changed eco/changed_registers.txt --block-lef wdc_engine=$(ROUTED_ENGINE)/wdc_engine.lef --out $@

$(ECO_LAYOUT)/logic.odb: $(ECO_LAYOUT)/start.odb $(ECO_LAYOUT)/cones.tcl $(call src,flow/eco_logic.tcl) $(ECO_INPUTS)
	$(call run_eco,eco_logic)

$(ECO_LAYOUT)/stitched.odb: $(ECO_LAYOUT)/logic.odb $(TOP_LATE)/scan_chains.txt $(call src,flow/eco_clock_scan.tcl) $(ECO_INPUTS)
	$(call run_eco,eco_clock_scan)

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/stitched.odb ;

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/stitched.odb $(call src,flow/eco_route.tcl) $(ECO_INPUTS)
	$(call run_eco,eco_route)

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/final.odb ;

# ------------------------------------------------------------
# Sign-off files and hand-off views of the 1.1 top
# ------------------------------------------------------------
$(ECO_LAYOUT)/synth.v: $(ECO_SYNTH_DIR)/synth.v
	mkdir -p $(@D) && cp $< $@

$(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb $(call src,flow/final.tcl) $(TOP_INPUTS)
	$(ECO_ENV) $(LAYOUT) flow/final.tcl > $(ECO_LAYOUT)/final.log 2>&1 || { tail -40 $(ECO_LAYOUT)/final.log; false; }

$(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/final.sdc: $(ECO_LAYOUT)/final.v ;

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(call src,flow/stream_gds.py) $(filter %.gds,$(GDS_CELLS_wdc_top))
	QT_QPA_PLATFORM=offscreen $(PIN_CPUS) klayout -zz -r flow/stream_gds.py \
	  -rd design_def=$< -rd out=$@ -rd top=wdc_top -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(GDS_LEF_wdc_top))" -rd layouts="$(GDS_CELLS_wdc_top)" -rd empty='fakeram_.*' \
	  > $(ECO_LAYOUT)/stream_gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/stream_gds.log; false; }

$(ECO_LAYOUT)/power_sources.toml: $(ECO_LAYOUT)/final.odb $(call src,flow/power_sources.tcl flow/wdc_top.cfg.tcl)
	$(ECO_ENV) $(LAYOUT) flow/power_sources.tcl > $(ECO_LAYOUT)/power_sources.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/power_sources.log; false; }

# Views one session a corner, from the SDC without its driving cells
$(ECO_HANDOFF)/wdc_top_%.lib: $(ECO_LAYOUT)/final.spef $(call src,flow/handoff.tcl) $(TOP_INPUTS) handoff-wdc_engine
	mkdir -p $(@D)
	$(ECO_ENV) CORNER=$* $(LAYOUT) flow/handoff.tcl > $(ECO_LAYOUT)/handoff_$*.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/handoff_$*.log; false; }

$(ECO_HANDOFF)/wdc_top.lef: $(ECO_HANDOFF)/wdc_top_SS.lib ;

$(ECO_HANDOFF)/wdc_top.%: $(ECO_LAYOUT)/final.%
	mkdir -p $(@D) && cp $< $@

$(ECO_HANDOFF)/wdc_top_%.sdc: $(ECO_LAYOUT)/final.spef $(call src,scripts/handoff_sdc.tcl) $(call handoff_inputs,wdc_top)
	mkdir -p $(@D)
	$(ECO_ENV) SIGNOFF_MODE=$* $(LAYOUT) scripts/handoff_sdc.tcl > $(ECO_LAYOUT)/handoff_$*.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/handoff_$*.log; false; }

ECO_MODE_SDC = $(foreach mode,$(MODES),$(ECO_HANDOFF)/wdc_top_$(mode).sdc)

$(ECO_HANDOFF)/wdc_top_scan.stil: $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_MODE_SDC) \
                                  $(call src,scripts/scan_description.py) $(SCAN_ENGINE_wdc_top)
	$(call scan_description,wdc_top,$(ECO_LAYOUT)/final.v,$(ECO_LAYOUT)/scan_chains.txt,\
	  $(foreach mode,$(MODES),--sdc $(mode)=$(ECO_HANDOFF)/wdc_top_$(mode).sdc),$@)

ECO_HANDOFF_FILES = $(addprefix $(ECO_HANDOFF)/wdc_top,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef) \
                    $(ECO_MODE_SDC) $(ECO_HANDOFF)/wdc_top_scan.stil

$(ECO_HANDOFF)/SHA256SUMS: $(ECO_HANDOFF_FILES)
	cd $(@D) && sha256sum $(notdir $^) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# The 1.1 top's description must fail on the 1.0 top's order file, which
# lacks the spliced flops, and on a netlist with one SI pin of a spliced
# chain tied low
ECO_FAULT_DIR = $(BUILD_DIR)/checks/handoff_eco

handoff-eco-fault: $(ECO_HANDOFF)/wdc_top_scan.stil $(call src,scripts/netlist_fault.py)
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	! $(call scan_description,wdc_top,$(ECO_LAYOUT)/final.v,$(TOP_LATE)/scan_chains.txt,\
	  $(foreach mode,$(MODES),--sdc $(mode)=$(ECO_HANDOFF)/wdc_top_$(mode).sdc),$(ECO_FAULT_DIR)/old_order.stil) \
	  > $(ECO_FAULT_DIR)/old_order.log 2>&1
	grep -q 'position [0-9]*: traced' $(ECO_FAULT_DIR)/old_order.log
	python3 scripts/netlist_fault.py scan-cut --netlist $(ECO_LAYOUT)/final.v \
	  --chains $(ECO_LAYOUT)/scan_chains.txt --chain 3 --out $(ECO_FAULT_DIR)/si_cut.v
	! $(call scan_description,wdc_top,$(ECO_FAULT_DIR)/si_cut.v,$(ECO_LAYOUT)/scan_chains.txt,\
	  $(foreach mode,$(MODES),--sdc $(mode)=$(ECO_HANDOFF)/wdc_top_$(mode).sdc),$(ECO_FAULT_DIR)/si_cut.stil) \
	  > $(ECO_FAULT_DIR)/si_cut.log 2>&1
	grep -q 'FAIL chain on scan_in\[39\]: .* reaches no scan element' $(ECO_FAULT_DIR)/si_cut.log
	echo "scan_description fault, 1.1 top: the 1.0 order file and a cut SI pin fail as expected" | tee $(ECO_FAULT_DIR).rpt

# Routed timing of the 1.1 top from its extracted SPEF, every mode at SS
# and FF, one session each, as for the released levels
timing-routed-eco: $(ECO_LAYOUT)/final.spef $(call src,flow/report_timing.tcl)
	for corner in SS FF; do for mode in $(MODES); do \
	  $(ECO_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner STAGE=final $(LAYOUT) flow/report_timing.tcl \
	    > $(ECO_LAYOUT)/timing_routed_$${mode}_$$corner.log 2>&1 || { tail -20 $(ECO_LAYOUT)/timing_routed_$${mode}_$$corner.log; exit 1; }; \
	  echo "wdc_top 1.1 $$mode $$corner: `grep -h -E '^(worst slack|tns)' $(ECO_LAYOUT)/timing_routed_$${mode}_$$corner.rpt | tr '\n' ' '`"; \
	done; done

# ------------------------------------------------------------
# Pictures
# ------------------------------------------------------------
# Copied into the documents by hand, as generated files
ECO_PICTURE_ENV = DESIGN=wdc_top RESULTS=$(ECO_LAYOUT) START_DIR=$(TOP_LATE) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
  ENGINE_VIEWS=$(ROUTED_ENGINE) QT_QPA_PLATFORM=offscreen

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.def $(call src,flow/picture.tcl)
	$(ECO_PICTURE_ENV) $(PIN_CPUS) openroad -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_final.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/picture_final.log; false; }

$(ECO_LAYOUT)/final_new_cells.png: $(ECO_LAYOUT)/final.def $(TOP_LATE)/final.def $(call src,flow/eco_picture.tcl)
	$(ECO_PICTURE_ENV) $(PIN_CPUS) openroad -exit flow/eco_picture.tcl > $(ECO_LAYOUT)/picture_new_cells.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/picture_new_cells.log; false; }

eco-pictures: $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/final_new_cells.png
	cp $(ECO_LAYOUT)/final.png doc/img/wdc_top_eco_final.png
	cp $(ECO_LAYOUT)/final_new_cells.png doc/img/wdc_top_eco_new_cells.png

# ------------------------------------------------------------
# Entry points
# ------------------------------------------------------------
# The ECO's layout with the files that its sign-off run reads
eco-routed: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.spef $(ECO_LAYOUT)/synth.v $(ECO_LAYOUT)/power_sources.toml

# Not phony, so that the pattern rule signoff-% gives its recipe
signoff-wdc_top_eco: eco-routed engine-routed eco-sources

handoff-eco: $(ECO_HANDOFF)/SHA256SUMS handoff-eco-fault
	@echo "$(ECO_HANDOFF): $$(wc -l < $(ECO_HANDOFF)/SHA256SUMS) files"

# The own checks on the ECO's layout, beside the released engine's
eco-checks: eco-routed engine-routed
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) TOP_NETLIST=$(ECO_LAYOUT)/final.v TOP_SOURCES="$(ECO_TOP_SOURCES)" SIM_DIR=$(BUILD_DIR)/checks/eco_sim \
	  netlist-checks netlist-checks-fault
	$(MAKE) -j1 CPUS=$(CHECK_CPUS) CHECK_TOP_DIR=$(ECO_LAYOUT) CHECKS_DIR=$(BUILD_DIR)/checks/eco_layout layout-checks layout-checks-fault

.PHONY: eco-sources eco-bench early-wdc_top_eco eco-pictures handoff-eco-fault timing-routed-eco eco-routed handoff-eco eco-checks
