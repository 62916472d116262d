# ============================================================
# netlist_checks.mk  Scan, BIST and reset simulations of netlists
# ============================================================

# Included after tools.mk, whose PIN_CPUS, PLATFORM_DIR and TOP_SOURCES
# it uses. The checks simulate whatever netlists the variables name and
# never start a layout run. A missing input fails the check.

ENGINE_NETLIST ?= $(BUILD_DIR)/wdc_engine/final.v
TOP_NETLIST    ?= $(BUILD_DIR)/wdc_top/final_layout/final.v
ENGINE_CHAINS  ?= $(dir $(ENGINE_NETLIST))scan_chains.txt
TOP_CHAINS     ?= $(dir $(TOP_NETLIST))scan_chains.txt

SIM_DIR        ?= $(BUILD_DIR)/checks/sim
SIM_THREADS    ?= 2
SIM_TIME_LIMIT ?= 1800
SCAN_SEED      ?= 1
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell

# Bench folders, and the scan ports and macros of the built design
BENCH_DIR         ?= tb
GATE_BENCH        ?= $(BENCH_DIR)/gate
ENGINE_SCAN_PORTS ?= 6
TOP_SCAN_PORTS    ?= 44
BIST_MACROS       ?= 24

SRAM_MODELS    = $(BENCH_DIR)/models/fakeram_256x128.v $(BENCH_DIR)/models/fakeram_256x64.v
GATE_PACKAGE   = $(GATE_BENCH)/gate_tb_pkg.sv
GATE_HARNESS   = $(GATE_BENCH)/gate_top_harness.sv
GATE_CLOCKS    = $(GATE_BENCH)/gate_clock_reset.sv

SIM = $(PIN_CPUS) timeout $(SIM_TIME_LIMIT) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)

# ------------------------------------------------------------
# Canned recipes
# ------------------------------------------------------------
# sim_prepare: $(1) check, $(2) inputs that must exist
define sim_prepare
@rm -rf $(SIM_DIR)/$(1) $(SIM_DIR)/$(1).rpt && mkdir -p $(SIM_DIR)/$(1)
@for file in $(2); do \
  test -s $$file || { echo "FAIL $(1): missing input $$file" | tee $(SIM_DIR)/$(1).rpt; exit 1; }; \
done
endef

# sim_run: $(1) check, $(2) bench top, $(3) netlists, $(4) models and
# bench files, $(5) simulator options and plusargs, $(6) verdict word,
# $(7) report options
define sim_run
$(if $(3),python3 scripts/gate_cell_models.py --kit $(CELL_MODEL_DIR) --out $(SIM_DIR)/$(1)/cells.v $(3))
printf '%s\n' $(abspath $(if $(3),$(SIM_DIR)/$(1)/cells.v) $(4) $(3) $(GATE_BENCH)/$(2).sv) \
  > $(SIM_DIR)/$(1)/files.f
@start=$$(date +%s); \
$(SIM) -f $(SIM_DIR)/$(1)/files.f --top $(2) $(5) > $(SIM_DIR)/$(1)/sim.log 2>&1; \
status=$$?; \
python3 scripts/sim_report.py --name $(1) --log $(SIM_DIR)/$(1)/sim.log --status $$status \
  --seconds $$(( $$(date +%s) - start )) --pass-line '$(strip $(6)) PASS' --fail-line '$(strip $(6)) FAIL' \
  $(foreach file,$(3),--input netlist=$(file)) --report $(SIM_DIR)/$(1).rpt $(7)
endef

# ------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------
SCAN_FILES     = $(SRAM_MODELS) $(GATE_PACKAGE) $(GATE_BENCH)/scan_shift_checker.sv
SCAN_TOP_FILES = $(SCAN_FILES) $(GATE_HARNESS)
SCAN_OPTIONS = -nospecify +seed=$(SCAN_SEED)
SCAN_FAILED  = ^SCAN chain ([0-9]+) .*(never arrived|, expected [0-9])
SCAN_DETAIL  = --detail '^SCAN chain' --detail '^(ERROR|FATAL)'

# A fault demonstration passes when exactly the chains that the fault
# script lists in expect.txt fail
SCAN_EXPECT      = $(SIM_DIR)/$@/expect.txt
SCAN_FAULT_MATCH = --expect-fail \
  --match "$(subst ([0-9]+),($$(paste -sd'|' $(SCAN_EXPECT))),$(SCAN_FAILED))=$$(wc -l < $(SCAN_EXPECT))" \
  --match "$(SCAN_FAILED)=$$(wc -l < $(SCAN_EXPECT))"

scan-shift-wdc_engine:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(ENGINE_CHAINS))
	python3 scripts/scan_chain_table.py --chains $(ENGINE_CHAINS) --ports $(ENGINE_SCAN_PORTS) --out $(SIM_DIR)/$@/chains.txt
	$(call sim_run,$@,scan_shift_engine_tb,$(ENGINE_NETLIST),$(SCAN_FILES),\
	  $(SCAN_OPTIONS) +chains=$(SIM_DIR)/$@/chains.txt,SCAN,--input chains=$(ENGINE_CHAINS) $(SCAN_DETAIL))

# The top's chain table and its inputs, shared by its check and faults
SCAN_TOP_TABLE  = python3 scripts/scan_chain_table.py --chains $(TOP_CHAINS) --engine-chains $(ENGINE_CHAINS) \
  --ports $(TOP_SCAN_PORTS) --out $(SIM_DIR)/$@/chains.txt
SCAN_TOP_INPUTS = --input chains=$(TOP_CHAINS) --input engine_chains=$(ENGINE_CHAINS)

scan-shift-wdc_top:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST) $(ENGINE_CHAINS) $(TOP_CHAINS))
	$(SCAN_TOP_TABLE)
	$(call sim_run,$@,scan_shift_top_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),$(SCAN_TOP_FILES),\
	  $(SCAN_OPTIONS) +chains=$(SIM_DIR)/$@/chains.txt,SCAN,$(SCAN_TOP_INPUTS) $(SCAN_DETAIL))

# The scan inputs of two flops in different engine chains are swapped,
# and exactly those two chains must fail
scan-shift-wdc_engine-fault:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(ENGINE_CHAINS))
	python3 scripts/scan_chain_table.py --chains $(ENGINE_CHAINS) --ports $(ENGINE_SCAN_PORTS) --out $(SIM_DIR)/$@/chains.txt
	python3 scripts/netlist_fault.py scan-swap --netlist $(ENGINE_NETLIST) --chains $(ENGINE_CHAINS) \
	  --chain 2 --other-chain 3 --out $(SIM_DIR)/$@/final.v --expect $(SIM_DIR)/$@/expect.txt
	$(call sim_run,$@,scan_shift_engine_tb,$(SIM_DIR)/$@/final.v,$(SCAN_FILES),\
	  $(SCAN_OPTIONS) +chains=$(SIM_DIR)/$@/chains.txt,SCAN,\
	  --input chains=$(ENGINE_CHAINS) $(SCAN_DETAIL) $(SCAN_FAULT_MATCH))

# One top chain is cut in its middle, and exactly that chain must fail
scan-shift-wdc_top-fault:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST) $(ENGINE_CHAINS) $(TOP_CHAINS))
	$(SCAN_TOP_TABLE)
	python3 scripts/netlist_fault.py scan-cut --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
	  --chain 4 --out $(SIM_DIR)/$@/final.v --expect $(SIM_DIR)/$@/expect.txt
	$(call sim_run,$@,scan_shift_top_tb,$(ENGINE_NETLIST) $(SIM_DIR)/$@/final.v,$(SCAN_TOP_FILES),\
	  $(SCAN_OPTIONS) +chains=$(SIM_DIR)/$@/chains.txt,SCAN,$(SCAN_TOP_INPUTS) $(SCAN_DETAIL) $(SCAN_FAULT_MATCH))

# The tester strobes scan_out 7.5 ns after the capture edge, where its
# shift rhythm alone would put the strobe. Exactly that strobe must fail
# the scan_out multicycle assertion, and every chain must still pass.
SCAN_EARLY_STROBE ?= 7.5

scan-shift-wdc_top-strobe-fault:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST) $(ENGINE_CHAINS) $(TOP_CHAINS))
	$(SCAN_TOP_TABLE)
	$(call sim_run,$@,scan_shift_top_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),$(SCAN_TOP_FILES),\
	  $(SCAN_OPTIONS) +chains=$(SIM_DIR)/$@/chains.txt +capture_strobe=$(SCAN_EARLY_STROBE),SCAN,\
	  $(SCAN_TOP_INPUTS) $(SCAN_DETAIL) --expect-fail --match 'SCAN STROBE: =1' \
	  --match 'SCAN STROBE: scan_out strobed $(SCAN_EARLY_STROBE) ns after an edge with scan_en low=1' \
	  --match '^FIGURE scan_capture_edges 2$$=1' --match "$(SCAN_FAILED)=0")

# ------------------------------------------------------------
# Memory BIST through the TAP, top with the engines' netlist
# ------------------------------------------------------------
BIST_FILES  = $(BENCH_DIR)/wdc_tb_pkg.sv $(BENCH_DIR)/wdc_tb_jtag_driver.sv $(GATE_PACKAGE) $(GATE_CLOCKS) $(GATE_HARNESS)
BIST_DETAIL = --detail '^BIST engine .*: (FAIL|unknown)' --detail '^FAULT' --detail '^(ERROR|FATAL|BENCH FAIL)'

# Stuck cell of the failure demonstration: input buffer 1 (macro 3) of engine 2
BIST_FAULT_MODEL    ?= fakeram_256x64
BIST_FAULT_INSTANCE ?= g_engine[2].u_engine.u_inbuf1.u_macro
BIST_FAULT_REPORTED ?= engine 2 macro 3

bist-netlist:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST))
	$(call sim_run,$@,bist_netlist_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),$(SRAM_MODELS) $(BIST_FILES),\
	  -nospecify,BIST,$(BIST_DETAIL))

bist-netlist-fault:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST))
	python3 scripts/sram_fault_model.py --model $(BENCH_DIR)/models/$(BIST_FAULT_MODEL).v \
	  --out $(SIM_DIR)/$@/$(BIST_FAULT_MODEL)_stuck.sv
	$(call sim_run,$@,bist_netlist_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),\
	  $(filter-out $(BENCH_DIR)/models/$(BIST_FAULT_MODEL).v,$(SRAM_MODELS)) $(SIM_DIR)/$@/$(BIST_FAULT_MODEL)_stuck.sv \
	  $(BIST_FILES),-nospecify '+stuck_macro=$(BIST_FAULT_INSTANCE)',BIST,$(BIST_DETAIL) --expect-fail \
	  --match '^FAULT stuck-at-1 cell=1' --match '^BIST $(BIST_FAULT_REPORTED): FAIL$$=1' \
	  --match '^BIST engine .*: (FAIL|unknown)$$=1')

# Every macro gets a cell stuck at 0, the other polarity, and every fail
# bit must be set
bist-netlist-fault-all:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST))
	$(foreach model,$(SRAM_MODELS),python3 scripts/sram_fault_model.py --model $(model) --value 0 \
	  --out $(SIM_DIR)/$@/$(basename $(notdir $(model)))_stuck.sv &&) true
	$(call sim_run,$@,bist_netlist_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),\
	  $(foreach model,$(SRAM_MODELS),$(SIM_DIR)/$@/$(basename $(notdir $(model)))_stuck.sv) $(BIST_FILES),\
	  -nospecify +stuck_macro=u_macro,BIST,$(BIST_DETAIL) --expect-fail \
	  --match '^FAULT stuck-at-0 cell=$(BIST_MACROS)' --match '^BIST engine .*: FAIL$$=$(BIST_MACROS)')

# ------------------------------------------------------------
# Four-state reset check, top with the engines' netlist
# ------------------------------------------------------------
RESET_FILES  = $(SRAM_MODELS) $(GATE_PACKAGE) $(GATE_CLOCKS) $(GATE_HARNESS)
RESET_DETAIL = --detail '^RESET' --detail '^(ERROR|FATAL)'

# Reset connection cut in the failure demonstration
RESET_FAULT_INSTANCE ?= g_engine[2].u_engine
RESET_FAULT_PIN      ?= rst_n

# The RTL run is a quick smoke test of the bench before the netlist run
reset-xcheck-rtl:
	$(call sim_prepare,$@,$(TOP_SOURCES))
	$(call sim_run,$@,reset_xcheck_tb,,$(TOP_SOURCES) $(BENCH_DIR)/models/ICGx1_ASAP7_75t_R.v $(RESET_FILES),,\
	  RESET XCHECK,$(RESET_DETAIL))

reset-xcheck: reset-xcheck-rtl
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST))
	$(call sim_run,$@,reset_xcheck_tb,$(ENGINE_NETLIST) $(TOP_NETLIST),$(RESET_FILES),\
	  -nospecify,RESET XCHECK,$(RESET_DETAIL))

reset-xcheck-fault:
	$(call sim_prepare,$@,$(ENGINE_NETLIST) $(TOP_NETLIST))
	python3 scripts/netlist_fault.py open-pin --netlist $(TOP_NETLIST) --instance '$(RESET_FAULT_INSTANCE)' \
	  --pin $(RESET_FAULT_PIN) --out $(SIM_DIR)/$@/final.v
	$(call sim_run,$@,reset_xcheck_tb,$(ENGINE_NETLIST) $(SIM_DIR)/$@/final.v,$(RESET_FILES),\
	  -nospecify,RESET XCHECK,$(RESET_DETAIL) --expect-fail --match-least '^RESET XCHECK: =1')

# ------------------------------------------------------------
# All checks and all failure demonstrations
# ------------------------------------------------------------
netlist-checks: scan-shift-wdc_engine scan-shift-wdc_top bist-netlist reset-xcheck

netlist-checks-fault: scan-shift-wdc_engine-fault scan-shift-wdc_top-fault scan-shift-wdc_top-strobe-fault \
                      bist-netlist-fault bist-netlist-fault-all reset-xcheck-fault

.PHONY: scan-shift-wdc_engine scan-shift-wdc_top scan-shift-wdc_engine-fault scan-shift-wdc_top-fault \
        scan-shift-wdc_top-strobe-fault bist-netlist bist-netlist-fault bist-netlist-fault-all reset-xcheck-rtl \
        reset-xcheck reset-xcheck-fault netlist-checks netlist-checks-fault
