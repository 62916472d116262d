# ============================================================
# handoff.mk  Hand-off folders of the engine and the top
# ============================================================

# Included after flow.mk, whose late rules write each level's GDS, LEF,
# Liberty, netlist and SPEF into its hand-off folder. This file adds the
# constraints of every mode and the scan description.
HANDOFF_DIR_wdc_engine = $(LAYOUT_DIR_wdc_engine)/handoff
HANDOFF_DIR_wdc_top    = $(LAYOUT_DIR_wdc_top)/handoff
HANDOFF_FAULT_DIR     ?= $(BUILD_DIR)/checks/handoff

# $(1) level
handoff_inputs = $(call level_inputs,$(1))

# ------------------------------------------------------------
# Scan description
# ------------------------------------------------------------
# $(1) level
mode_sdc_files   = $(foreach mode,$(MODES),$(HANDOFF_DIR_$(1))/$(1)_$(mode).sdc)
mode_sdc_options = $(foreach mode,$(MODES),--sdc $(mode)=$(HANDOFF_DIR_$(1))/$(1)_$(mode).sdc)

# The top's description names the engine chains that its scan ports
# reach, and the engine's own description gives their cells
SCAN_ENGINE_wdc_top        = $(HANDOFF_DIR_wdc_engine)/wdc_engine_scan.stil
SCAN_ENGINE_OPTION_wdc_top = --engine-description $(SCAN_ENGINE_wdc_top)

# $(1) level, $(2) netlist, $(3) chain order file, $(4) SDC options, $(5) output
scan_description = $(PIN_CPUS) python3 scripts/scan_description.py --netlist $(2) --lef $(GDS_LEF_$(1)) \
	--chains $(3) $(4) $(SCAN_ENGINE_OPTION_$(1)) --out $(5)

# ------------------------------------------------------------
# Rules of one level
# ------------------------------------------------------------
# $(1) level, $(2) layout folder
define handoff_rules
$(2)/scan_chains.txt: $(2)/stitched.odb ;

# Constraints of one mode, read as sign-off reads them, one session a mode
$(HANDOFF_DIR_$(1))/$(1)_%.sdc: $(2)/final.spef $(call src,scripts/handoff_sdc.tcl) $(call handoff_inputs,$(1))
	mkdir -p $$(@D)
	$$(LATE_ENV) DESIGN=$(1) RESULTS=$(2) SIGNOFF_MODE=$$* $$(LAYOUT) scripts/handoff_sdc.tcl \
	  > $(2)/handoff_$$*.log 2>&1 || { tail -40 $(2)/handoff_$$*.log; false; }

$(HANDOFF_DIR_$(1))/$(1)_scan.stil: $(2)/final.v $(2)/scan_chains.txt $(call mode_sdc_files,$(1)) \
                                    $(call src,scripts/scan_description.py) $(SCAN_ENGINE_$(1)) \
                                    $(filter %.lef,$(GDS_LEF_$(1)))
	$$(call scan_description,$(1),$(2)/final.v,$(2)/scan_chains.txt,$(call mode_sdc_options,$(1)),$$@)

HANDOFF_FILES_$(1) = $(addprefix $(HANDOFF_DIR_$(1))/$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef) \
                     $(call mode_sdc_files,$(1)) $(HANDOFF_DIR_$(1))/$(1)_scan.stil

# Checksums of exactly the files handed off
$(HANDOFF_DIR_$(1))/SHA256SUMS: $$(HANDOFF_FILES_$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(eval $(call handoff_rules,wdc_engine,$(LAYOUT_DIR_wdc_engine)))
$(eval $(call handoff_rules,wdc_top,$(LAYOUT_DIR_wdc_top)))

# ------------------------------------------------------------
# Failure demonstration
# ------------------------------------------------------------
# The engine's description must fail on a netlist with one SI pin tied
# low, on an order file with two neighbours swapped, and on a shift SDC
# that holds scan_en low
HANDOFF_FAULT_SDC = $(foreach mode,$(filter-out shift,$(MODES)),--sdc $(mode)=$(HANDOFF_DIR_wdc_engine)/wdc_engine_$(mode).sdc) \
	--sdc shift=$(HANDOFF_FAULT_DIR)/wdc_engine_shift.sdc

handoff-fault: $(HANDOFF_DIR_wdc_engine)/wdc_engine_scan.stil $(call src,scripts/netlist_fault.py)
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	python3 scripts/netlist_fault.py scan-cut --netlist $(LAYOUT_DIR_wdc_engine)/final.v \
	  --chains $(LAYOUT_DIR_wdc_engine)/scan_chains.txt --chain 2 --out $(HANDOFF_FAULT_DIR)/engine_si_cut.v
	! $(call scan_description,wdc_engine,$(HANDOFF_FAULT_DIR)/engine_si_cut.v,$(LAYOUT_DIR_wdc_engine)/scan_chains.txt,\
	  $(call mode_sdc_options,wdc_engine),$(HANDOFF_FAULT_DIR)/si_cut.stil) > $(HANDOFF_FAULT_DIR)/si_cut.log 2>&1
	grep -q 'FAIL chain on scan_in\[2\]: .* reaches no scan element' $(HANDOFF_FAULT_DIR)/si_cut.log
	awk '$$1 == "chain" { chain = $$2 } chain == 1 && $$1 == "10" { held = $$2 " " $$3 " " $$4; next } \
	  chain == 1 && $$1 == "11" { print "10", $$2, $$3, $$4; print "11", held; next } { print }' \
	  $(LAYOUT_DIR_wdc_engine)/scan_chains.txt > $(HANDOFF_FAULT_DIR)/engine_chains_swapped.txt
	! $(call scan_description,wdc_engine,$(LAYOUT_DIR_wdc_engine)/final.v,$(HANDOFF_FAULT_DIR)/engine_chains_swapped.txt,\
	  $(call mode_sdc_options,wdc_engine),$(HANDOFF_FAULT_DIR)/swapped.stil) > $(HANDOFF_FAULT_DIR)/swapped.log 2>&1
	grep -q 'scan_in\[1\] position 10: traced' $(HANDOFF_FAULT_DIR)/swapped.log
	sed 's/^set_case_analysis 1 \(.get_ports {scan_en}.\)$$/set_case_analysis 0 \1/' \
	  $(HANDOFF_DIR_wdc_engine)/wdc_engine_shift.sdc > $(HANDOFF_FAULT_DIR)/wdc_engine_shift.sdc
	! $(call scan_description,wdc_engine,$(LAYOUT_DIR_wdc_engine)/final.v,$(LAYOUT_DIR_wdc_engine)/scan_chains.txt,\
	  $(HANDOFF_FAULT_SDC),$(HANDOFF_FAULT_DIR)/hold.stil) > $(HANDOFF_FAULT_DIR)/hold.log 2>&1
	grep -q 'scan_en held at 0, the mode table gives 1' $(HANDOFF_FAULT_DIR)/hold.log
	echo "scan_description fault: a cut SI pin, a swapped order file and a wrong hold fail as expected" \
	  | tee $(HANDOFF_FAULT_DIR).rpt

# ------------------------------------------------------------
# Entry point
# ------------------------------------------------------------
handoff: handoff-wdc_engine handoff-wdc_top $(HANDOFF_DIR_wdc_engine)/SHA256SUMS $(HANDOFF_DIR_wdc_top)/SHA256SUMS \
         handoff-fault
	@for folder in $(HANDOFF_DIR_wdc_engine) $(HANDOFF_DIR_wdc_top); do \
	  echo "$$folder: $$(wc -l < $$folder/SHA256SUMS) files"; \
	done

.PHONY: handoff handoff-fault
