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
# Error-log saturation run of release 2.0
# ------------------------------------------------------------
# The run counts 65,533 error tiles in 1.41 million clk cycles. It stands
# outside the sign-off bench, whose mutants would repeat it in every run,
# and takes seconds in this simulator. The bench reads its cases from the
# project's root.
SATURATION_DIR    ?= $(BUILD_DIR)/checks/saturation
SATURATION_RTL    ?= $(WDC8_SOURCE_DIR)/rtl
SATURATION_BENCH  ?= $(WDC8_SOURCE_DIR)/tb
SATURATION_MODELS  = $(addprefix $(SATURATION_BENCH)/models/,fakeram_256x128.v fakeram_256x64.v ICGx1_ASAP7_75t_R.v)
SATURATION_LIMIT  ?= 300
SATURATION_DETAIL  = --detail 'errlog_saturation:' --detail '^(ERROR|FATAL)'

# $(1) check, $(2) RTL folder, $(3) report options
define saturation_run
@printf '%s\n' $(abspath $(SATURATION_MODELS) $(addprefix $(2)/,$(notdir $(WDC8_TOP_SOURCES))) \
  $(addprefix $(SATURATION_BENCH)/,$(notdir $(WDC8_BENCH_FILES)))) > $(SATURATION_DIR)/$(1)/files.f
@start=$$(date +%s); \
$(PIN_CPUS) timeout $(SATURATION_LIMIT) poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) \
  -f $(SATURATION_DIR)/$(1)/files.f --top wdc_tb +test=errlog_saturation +period_ns=1 \
  > $(SATURATION_DIR)/$(1)/sim.log 2>&1; \
status=$$?; \
python3 scripts/sim_report.py --name $(1) --log $(SATURATION_DIR)/$(1)/sim.log --status $$status \
  --seconds $$(( $$(date +%s) - start )) --pass-line 'BENCH PASS' --fail-line 'BENCH FAIL' \
  --input rtl=$(2) --report $(SATURATION_DIR)/$(1).rpt $(SATURATION_DETAIL) $(3)
endef

wdc8-saturation: wdc8-sources
	@rm -rf $(SATURATION_DIR)/$@ $(SATURATION_DIR)/$@.rpt && mkdir -p $(SATURATION_DIR)/$@
	$(call saturation_run,$@,$(SATURATION_RTL))

# ERRCOUNT wraps instead of holding 0xFFFF, and the run must catch it
# where the count passes its limit
SATURATION_FAULT_FROM = assign count_total = count_sum[16] ? 16'hFFFF : count_sum[15:0];
SATURATION_FAULT_TO   = assign count_total = count_sum[15:0];

wdc8-saturation-fault: wdc8-sources
	@rm -rf $(SATURATION_DIR)/$@ $(SATURATION_DIR)/$@.rpt && mkdir -p $(SATURATION_DIR)/$@
	cp -r $(SATURATION_RTL) $(SATURATION_DIR)/$@/rtl
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  assert text.count(old) == 1, "fault site not found"; open(path, "w").write(text.replace(old, new))' \
	  $(SATURATION_DIR)/$@/rtl/wdc_error_log.sv "$(SATURATION_FAULT_FROM)" "$(SATURATION_FAULT_TO)"
	$(call saturation_run,$@,$(SATURATION_DIR)/$@/rtl,--expect-fail \
	  --match '^ERROR +[0-9.]+ ns: ERRCOUNT reads [0-9a-f]+$(comma) the error log model allows 0000ffff=1')

.PHONY: wdc8-saturation wdc8-saturation-fault

# ------------------------------------------------------------
# All checks and all failure demonstrations
# ------------------------------------------------------------
netlist-checks: scan-shift-wdc_engine scan-shift-wdc_top bist-netlist reset-xcheck

netlist-checks-fault: scan-shift-wdc_engine-fault scan-shift-wdc_top-fault scan-shift-wdc_top-strobe-fault \
                      bist-netlist-fault bist-netlist-fault-all reset-xcheck-fault

.PHONY: scan-shift-wdc_engine scan-shift-wdc_top scan-shift-wdc_engine-fault scan-shift-wdc_top-fault \
        scan-shift-wdc_top-strobe-fault bist-netlist bist-netlist-fault bist-netlist-fault-all reset-xcheck-rtl \
        reset-xcheck reset-xcheck-fault netlist-checks netlist-checks-fault
