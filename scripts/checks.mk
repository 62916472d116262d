# ============================================================
# checks.mk  Own checks of the routed layouts
# ============================================================

CHECKS_DIR          ?= $(BUILD_DIR)/checks/layout
CHECK_ENGINE        ?= wdc_engine
CHECK_TOP           ?= wdc_top
CHECK_ENGINE_DIR    ?= $(BUILD_DIR)/wdc_engine
CHECK_TOP_DIR       ?= $(BUILD_DIR)/wdc_top/final_layout
CHECK_TOP_SDC       ?= constraints/$(CHECK_TOP).sdc
CHECK_ENGINE_COUNT  ?= 6
CHECK_MODES         ?= func shift capture mbist
CHECK_CORNERS       ?= SS FF
CHECK_FAULT_DIR      = $(CHECKS_DIR)/fault

# Targets from the requirements: SLVT share and utilization in percent,
# the engine's band below its utilization in points, and the allowed
# deviation of a chain from its level's mean in percent
CHECK_SLVT_LIMIT       ?= 25.0
CHECK_UTILIZATION      ?= 56.0
CHECK_UTILIZATION_BAND ?= 1.0
CHECK_ENGINE_CHAINS    ?= 6
CHECK_TOP_CHAINS       ?= 8
CHECK_CHAIN_TOLERANCE  ?= 10.0

# ============================================================
# Flat timing
# ============================================================
# Both netlists linked flat, each level's SPEF (the engine's once for each
# copy), one sta session a mode and corner. A session passes only when it
# exits 0 and its report says PASS.
FLAT_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_DESIGN=$(CHECK_ENGINE) TOP_DESIGN=$(CHECK_TOP) \
  TOP_NETLIST=$(CHECK_TOP_DIR)/final.v TOP_SPEF=$(CHECK_TOP_DIR)/final.spef TOP_SDC=$(CHECK_TOP_SDC) \
  ENGINE_NETLIST=$(CHECK_ENGINE_DIR)/final.v ENGINE_COUNT=$(CHECK_ENGINE_COUNT)

# $(1) report name, $(2) modes, $(3) corners, $(4) engine SPEF. One shell
# line, so that a fault target can require it to fail.
flat_timing = rm -rf $(CHECKS_DIR)/$(1) $(CHECKS_DIR)/$(1).rpt && mkdir -p $(CHECKS_DIR)/$(1) && \
	failed=0 && sessions=0 && started=$$(date +%s) && \
	for corner in $(3); do for mode in $(2); do \
	  name=$(CHECKS_DIR)/$(1)/$${mode}_$$corner; \
	  $(FLAT_TIMING_ENV) ENGINE_SPEF=$(4) SIGNOFF_MODE=$$mode CORNER=$$corner REPORT=$$name.rpt \
	    $(PIN_CPUS) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$name.log 2>&1; \
	  status=$$?; \
	  line=$$(head -1 $$name.rpt 2>/dev/null); \
	  case "$$status:$$line" in \
	    "0:flat_timing $$mode $$corner: PASS "*) ;; \
	    "1:flat_timing $$mode $$corner: FAIL "*) failed=$$((failed + 1)) ;; \
	    *) line="flat_timing $$mode $$corner: FAIL exit $$status, $$(grep -m1 '^Error' $$name.log)"; failed=$$((failed + 1)) ;; \
	  esac; \
	  sessions=$$((sessions + 1)); \
	  echo "$$line" | tee -a $(CHECKS_DIR)/$(1).rpt; \
	done; done; \
	if [ $$failed -eq 0 ] && [ $$sessions -gt 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "flat_timing: $$verdict, $$failed of $$sessions sessions fail, $$(( $$(date +%s) - started )) s" \
	  | tee -a $(CHECKS_DIR)/$(1).rpt; \
	[ $$verdict = PASS ]

flat-timing:
	@$(call flat_timing,flat_timing,$(CHECK_MODES),$(CHECK_CORNERS),$(CHECK_ENGINE_DIR)/final.spef)

# The check must fail on an engine SPEF whose capacitances are ten times
# too large, in a session that passes on the real one, and on a SPEF that
# cannot be read
FLAT_FAULT_MODE   ?= func
FLAT_FAULT_CORNER ?= FF

flat-timing-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	awk -v scale=10 '/^\*D_NET/ { $$3 = $$3 * scale } \
	  /^\*CAP/ { capacitances = 1; print; next } \
	  /^\*(RES|CONN|END|D_NET)/ { capacitances = 0 } \
	  capacitances && NF >= 3 { $$NF = $$NF * scale } { print }' \
	  $(CHECK_ENGINE_DIR)/final.spef > $(CHECK_FAULT_DIR)/engine_capacitance_x10.spef
	@! ( $(call flat_timing,fault/flat_timing_capacitance,$(FLAT_FAULT_MODE),$(FLAT_FAULT_CORNER),$(CHECK_FAULT_DIR)/engine_capacitance_x10.spef) )
	grep -q '^flat_timing $(FLAT_FAULT_MODE) $(FLAT_FAULT_CORNER): FAIL setup WNS -' $(CHECK_FAULT_DIR)/flat_timing_capacitance.rpt
	@! ( $(call flat_timing,fault/flat_timing_unreadable,$(FLAT_FAULT_MODE),$(FLAT_FAULT_CORNER),$(CHECK_FAULT_DIR)/missing.spef) )
	grep -q 'FAIL exit 1, Error.*cannot be read' $(CHECK_FAULT_DIR)/flat_timing_unreadable.rpt
	echo "flat_timing fault: scaled capacitances and a missing SPEF fail as expected" | tee $(CHECKS_DIR)/flat_timing_fault.rpt

# ============================================================
# SLVT share and utilization
# ============================================================
# Each level is read from its final DEF, since OpenROAD cannot read the
# router's database. The top reads the engine by its abstract.
LAYOUT_FIGURES_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(CHECK_ENGINE_DIR)/handoff \
  ENGINE_DESIGN=$(CHECK_ENGINE) TOP_DESIGN=$(CHECK_TOP) \
  ENGINE_UTILIZATION=$(CHECK_UTILIZATION) UTILIZATION_BAND=$(CHECK_UTILIZATION_BAND)

# $(1) check, $(2) level, $(3) DEF, $(4) report, $(5) SLVT limit
layout_figures = $(LAYOUT_FIGURES_ENV) SLVT_LIMIT=$(5) CHECK=$(1) DESIGN=$(2) DEF=$(3) REPORT=$(4) \
  $(PIN_CPUS) openroad -no_init -no_splash -exit scripts/layout_figures.tcl > $(4:.rpt=)_$(2).log 2>&1

# $(1) check, $(2) engine DEF, $(3) top DEF, $(4) report, $(5) SLVT limit.
# Both levels are always measured, and the report ends with the verdict of
# both. One shell line, so that a fault target can require it to fail.
layout_check = mkdir -p $(dir $(4)) && rm -f $(4) && failed=0 && \
	{ $(call layout_figures,$(1),$(CHECK_ENGINE),$(2),$(4),$(5)) || failed=1; } && \
	{ $(call layout_figures,$(1),$(CHECK_TOP),$(3),$(4),$(5)) || failed=1; } && \
	for level in $(CHECK_ENGINE) $(CHECK_TOP); do \
	  grep -q "^$(1) $$level: \(PASS\|FAIL\|FIGURE\)" $(4) 2>/dev/null \
	    || { echo "$(1) $$level: FAIL no result, $$(grep -m1 '^Error' $(4:.rpt=)_$$level.log)" >> $(4); failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$(1): $$verdict" >> $(4); \
	cat $(4); \
	[ $$verdict = PASS ]

slvt-share:
	@$(call layout_check,slvt_share,$(CHECK_ENGINE_DIR)/final.def,$(CHECK_TOP_DIR)/final.def,$(CHECKS_DIR)/slvt_share.rpt,$(CHECK_SLVT_LIMIT))

# The check must fail with a limit of 0.1%
slvt-share-fault:
	@! ( $(call layout_check,slvt_share,$(CHECK_ENGINE_DIR)/final.def,$(CHECK_TOP_DIR)/final.def,$(CHECK_FAULT_DIR)/slvt_share.rpt,0.1) )
	grep -q '^slvt_share $(CHECK_ENGINE): FAIL' $(CHECK_FAULT_DIR)/slvt_share.rpt
	grep -q '^slvt_share $(CHECK_TOP): FAIL' $(CHECK_FAULT_DIR)/slvt_share.rpt
	echo "slvt_share fault: both levels fail a limit of 0.1% as expected" | tee $(CHECKS_DIR)/slvt_share_fault.rpt

utilization:
	@$(call layout_check,utilization,$(CHECK_ENGINE_DIR)/final.def,$(CHECK_TOP_DIR)/final.def,$(CHECKS_DIR)/utilization.rpt,$(CHECK_SLVT_LIMIT))

# The check must fail on an engine whose upper rows are cut off, so that
# the same cells sit in three quarters of the core, and on a missing DEF
utilization-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	awk '/^DIEAREA/ { top = $$8 * 0.75 } /^ROW / && $$5 > top { next } { print }' \
	  $(CHECK_ENGINE_DIR)/final.def > $(CHECK_FAULT_DIR)/engine_rows_cut.def
	@! ( $(call layout_check,utilization,$(CHECK_FAULT_DIR)/engine_rows_cut.def,$(CHECK_TOP_DIR)/final.def,$(CHECK_FAULT_DIR)/utilization_rows_cut.rpt,$(CHECK_SLVT_LIMIT)) )
	grep -q '^utilization $(CHECK_ENGINE): FAIL .*above' $(CHECK_FAULT_DIR)/utilization_rows_cut.rpt
	@! ( $(call layout_check,utilization,$(CHECK_FAULT_DIR)/missing.def,$(CHECK_TOP_DIR)/final.def,$(CHECK_FAULT_DIR)/utilization_missing.rpt,$(CHECK_SLVT_LIMIT)) )
	grep -q '^utilization $(CHECK_ENGINE): FAIL no result' $(CHECK_FAULT_DIR)/utilization_missing.rpt
	echo "utilization fault: cut rows and a missing DEF fail as expected" | tee $(CHECKS_DIR)/utilization_fault.rpt

# ============================================================
# Chain balance
# ============================================================
CHAIN_BALANCE = python3 scripts/chain_balance.py --tolerance $(CHECK_CHAIN_TOLERANCE)

chain-balance:
	mkdir -p $(CHECKS_DIR)
	$(CHAIN_BALANCE) --report $(CHECKS_DIR)/chain_balance.rpt \
	  --level $(CHECK_ENGINE) $(CHECK_ENGINE_CHAINS) $(CHECK_ENGINE_DIR)/scan_chains.txt \
	  --level $(CHECK_TOP) $(CHECK_TOP_CHAINS) $(CHECK_TOP_DIR)/scan_chains.txt

# The check must fail on an engine chains file whose chain 3 is cut to
# 1,100 flops, and on a file with a line that it cannot read
chain-balance-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	awk -v chain=3 -v keep=1100 '$$1 == "chain" { current = $$2; position = 0; if (current == chain) $$5 = keep; print; next } \
	  current == chain && $$1 ~ /^[0-9]+$$/ { if ($$3 ~ /^SDF/ && ++kept > keep) next; $$1 = ++position } { print }' \
	  $(CHECK_ENGINE_DIR)/scan_chains.txt > $(CHECK_FAULT_DIR)/engine_chain_short.txt
	! $(CHAIN_BALANCE) --report $(CHECK_FAULT_DIR)/chain_balance_short.rpt \
	  --level $(CHECK_ENGINE) $(CHECK_ENGINE_CHAINS) $(CHECK_FAULT_DIR)/engine_chain_short.txt
	grep -q '^chain_balance $(CHECK_ENGINE): FAIL' $(CHECK_FAULT_DIR)/chain_balance_short.rpt
	sed '10s/.*/10 unreadable/' $(CHECK_ENGINE_DIR)/scan_chains.txt > $(CHECK_FAULT_DIR)/engine_chain_garbled.txt
	! $(CHAIN_BALANCE) --report $(CHECK_FAULT_DIR)/chain_balance_garbled.rpt \
	  --level $(CHECK_ENGINE) $(CHECK_ENGINE_CHAINS) $(CHECK_FAULT_DIR)/engine_chain_garbled.txt
	grep -q '^chain_balance $(CHECK_ENGINE): FAIL .*line 10' $(CHECK_FAULT_DIR)/chain_balance_garbled.rpt
	echo "chain_balance fault: a short chain and an unreadable line fail as expected" | tee $(CHECKS_DIR)/chain_balance_fault.rpt

# ============================================================
# Parallel runs of the wide buses
# ============================================================
# A report for the list of unchecked items, not a check. Crosstalk is
# neither analysed nor repaired, and the report gives how far the top's
# 128-bit buses run beside a neighbour. It fails only where its input
# cannot be read or a bus is missing.
parallel-runs:
	$(PIN_CPUS) python3 scripts/parallel_runs.py --def $(CHECK_TOP_DIR)/final.def \
	  --engine $(CHECK_ENGINE) --engine-lef $(CHECK_ENGINE_DIR)/handoff/$(CHECK_ENGINE).lef \
	  --report $(CHECKS_DIR)/parallel_runs.rpt

# ============================================================
# Crosstalk bound
# ============================================================
# Each mode is timed with the extracted coupling capacitors doubled for
# setup at SS and removed for hold at FF, and as extracted at both corners
# beside them. One sta session a level, mode, corner and factor. The top
# reads the engine's hand-off timing views. Each level's netlist, SPEF and
# SDC can be pointed at another layout, such as an ECO's.
CROSSTALK_DIR                ?= $(CHECKS_DIR)/crosstalk
CROSSTALK_JOBS               ?= 3
CROSSTALK_SETUP_COUPLING     ?= 2.0
CROSSTALK_HOLD_COUPLING      ?= 0.0
CROSSTALK_ENGINE_VIEWS       ?= $(CHECK_ENGINE_DIR)/handoff
CROSSTALK_NETLIST_$(CHECK_ENGINE) ?= $(CHECK_ENGINE_DIR)/final.v
CROSSTALK_SPEF_$(CHECK_ENGINE)    ?= $(CHECK_ENGINE_DIR)/final.spef
CROSSTALK_SDC_$(CHECK_ENGINE)     ?= constraints/$(CHECK_ENGINE).sdc
CROSSTALK_NETLIST_$(CHECK_TOP)    ?= $(CHECK_TOP_DIR)/final.v
CROSSTALK_SPEF_$(CHECK_TOP)       ?= $(CHECK_TOP_DIR)/final.spef
CROSSTALK_SDC_$(CHECK_TOP)        ?= $(CHECK_TOP_SDC)
CROSSTALK_SESSIONS           ?= $(foreach mode,$(CHECK_MODES),$(mode)_SS_x$(CROSSTALK_SETUP_COUPLING) $(mode)_SS_x1.0 \
                                  $(mode)_FF_x$(CROSSTALK_HOLD_COUPLING) $(mode)_FF_x1.0)

# One session, named LEVEL/MODE_CORNER_xFACTOR. Its report's first line
# holds its result, or the reason that it gave none.
$(CROSSTALK_DIR)/%.rpt: FORCE
	@mkdir -p $(@D) && rm -f $@
	@session="$(*D) $(subst _, ,$(*F))"; \
	PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_VIEWS=$(CROSSTALK_ENGINE_VIEWS) DESIGN=$(*D) \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$(*F))) CORNER=$(word 2,$(subst _, ,$(*F))) \
	  COUPLING=$(patsubst x%,%,$(word 3,$(subst _, ,$(*F)))) NETLIST=$(CROSSTALK_NETLIST_$(*D)) \
	  SPEF=$(CROSSTALK_SPEF_$(*D)) SDC=$(CROSSTALK_SDC_$(*D)) REPORT=$@ \
	  $(PIN_CPUS) sta -no_init -no_splash -exit scripts/crosstalk.tcl > $(@:.rpt=.log) 2>&1; \
	status=$$?; \
	line=$$(head -1 $@ 2>/dev/null); \
	case "$$status:$$line" in \
	  "0:crosstalk $$session: PASS "*|"1:crosstalk $$session: FAIL "*) ;; \
	  *) echo "crosstalk $$session: FAIL exit $$status, $$(grep -m1 '^Error' $(@:.rpt=.log))" > $@ ;; \
	esac; \
	head -1 $@

# A level's report: the worst slack of each session by mode, the nets of
# every failing path, and the verdict. A session without a result fails.
crosstalk-%: $(addprefix $(CROSSTALK_DIR)/%/,$(addsuffix .rpt,$(CROSSTALK_SESSIONS)))
	@report=$(CROSSTALK_DIR)/$*.rpt; \
	sessions=$$(for session in $(CROSSTALK_SESSIONS); do head -1 $(CROSSTALK_DIR)/$*/$$session.rpt; done); \
	failed=$$(echo "$$sessions" | grep -c ': FAIL'); \
	{ echo "crosstalk $*: worst slack in ps, coupling x$(CROSSTALK_SETUP_COUPLING) for setup at SS and x$(CROSSTALK_HOLD_COUPLING) for hold at FF"; \
	  echo ""; \
	  echo "$$sessions" | awk '{ column = ($$4 == "SS" ? "setup " : "hold ") $$4 " " $$5; sub(":", "", column); \
	      if (!(column in seen)) { seen[column]; columns[++count] = column } \
	      if (!($$3 in modes)) { modes[$$3]; order[++rows] = $$3 } \
	      value[$$3, column] = ($$8 == "WNS" ? $$9 : "none") } \
	    END { printf "%-8s", "mode"; for (c = 1; c <= count; c++) printf "  %-14s", columns[c]; print ""; \
	      for (r = 1; r <= rows; r++) { printf "%-8s", order[r]; \
	        for (c = 1; c <= count; c++) printf "  %-14s", value[order[r], columns[c]]; print "" } }'; \
	  echo ""; \
	  cat $(addprefix $(CROSSTALK_DIR)/$*/,$(addsuffix .rpt,$(CROSSTALK_SESSIONS))) | grep -m1 '^Capacitance'; \
	  echo "Session time    $$(cat $(addprefix $(CROSSTALK_DIR)/$*/,$(addsuffix .log,$(CROSSTALK_SESSIONS))) \
	    | awk '/^crosstalk .*: [0-9]+ s$$/ { sum += $$(NF - 1) } END { print sum + 0 }') s in $(words $(CROSSTALK_SESSIONS)) sessions"; \
	  echo ""; \
	  echo "$$sessions"; \
	  for session in $(CROSSTALK_SESSIONS); do \
	    if grep -q '^net ' $(CROSSTALK_DIR)/$*/$$session.rpt; then \
	      echo ""; echo "Nets of the failing paths, $$session"; grep '^net ' $(CROSSTALK_DIR)/$*/$$session.rpt; \
	    fi; \
	  done; \
	  echo ""; \
	  if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "crosstalk $*: $$verdict, $$failed of $(words $(CROSSTALK_SESSIONS)) sessions fail"; \
	} > $$report; \
	cat $$report; \
	[ $$verdict = PASS ]

crosstalk:
	failed=""; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(CROSSTALK_JOBS) crosstalk-$(CHECK_ENGINE) || failed="$$failed $(CHECK_ENGINE)"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(CROSSTALK_JOBS) crosstalk-$(CHECK_TOP)    || failed="$$failed $(CHECK_TOP)"; \
	if [ -n "$$failed" ]; then echo "crosstalk: FAIL:$$failed"; false; else echo "crosstalk: PASS"; fi

# The check must fail on an engine SPEF whose coupling capacitors are
# twenty times too large, on one without coupling capacitors, and on one
# with a *CAP line that cannot be read. Each case runs one session.
CROSSTALK_FAULT = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory crosstalk-$(CHECK_ENGINE) \
  CROSSTALK_SESSIONS=func_SS_x$(CROSSTALK_SETUP_COUPLING)

crosstalk-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	awk -v scale=20 '/^\*CAP/ { capacitances = 1; print; next } /^\*/ { capacitances = 0 } \
	  capacitances && NF == 4 { $$NF = $$NF * scale } { print }' \
	  $(CROSSTALK_SPEF_$(CHECK_ENGINE)) > $(CHECK_FAULT_DIR)/engine_coupling_x20.spef
	! $(CROSSTALK_FAULT) CROSSTALK_DIR=$(CHECK_FAULT_DIR)/crosstalk_scaled CROSSTALK_SPEF_$(CHECK_ENGINE)=$(CHECK_FAULT_DIR)/engine_coupling_x20.spef
	grep -q '^crosstalk $(CHECK_ENGINE) func SS x$(CROSSTALK_SETUP_COUPLING): FAIL setup WNS -' \
	  $(CHECK_FAULT_DIR)/crosstalk_scaled/$(CHECK_ENGINE).rpt
	grep -q '^net ' $(CHECK_FAULT_DIR)/crosstalk_scaled/$(CHECK_ENGINE).rpt
	awk '/^\*CAP/ { capacitances = 1; print; next } /^\*/ { capacitances = 0 } !(capacitances && NF == 4)' \
	  $(CROSSTALK_SPEF_$(CHECK_ENGINE)) > $(CHECK_FAULT_DIR)/engine_no_coupling.spef
	! $(CROSSTALK_FAULT) CROSSTALK_DIR=$(CHECK_FAULT_DIR)/crosstalk_uncoupled CROSSTALK_SPEF_$(CHECK_ENGINE)=$(CHECK_FAULT_DIR)/engine_no_coupling.spef
	grep -q 'FAIL exit 1, Error.*has no coupling capacitors' $(CHECK_FAULT_DIR)/crosstalk_uncoupled/$(CHECK_ENGINE).rpt
	awk '/^\*CAP/ { capacitances = 1; print; next } /^\*/ { capacitances = 0 } \
	  capacitances && NF == 4 && !garbled { $$0 = $$0 " unreadable"; garbled = 1 } { print }' \
	  $(CROSSTALK_SPEF_$(CHECK_ENGINE)) > $(CHECK_FAULT_DIR)/engine_garbled.spef
	! $(CROSSTALK_FAULT) CROSSTALK_DIR=$(CHECK_FAULT_DIR)/crosstalk_garbled CROSSTALK_SPEF_$(CHECK_ENGINE)=$(CHECK_FAULT_DIR)/engine_garbled.spef
	grep -q 'FAIL exit 1, Error.*line not understood' $(CHECK_FAULT_DIR)/crosstalk_garbled/$(CHECK_ENGINE).rpt
	echo "crosstalk fault: scaled, missing and unreadable coupling capacitors fail as expected" | tee $(CHECKS_DIR)/crosstalk_fault.rpt

# The top's session must fail as well on a top SPEF whose coupling
# capacitors are twenty times too large
crosstalk-top-fault:
	mkdir -p $(CHECK_FAULT_DIR)
	awk -v scale=20 '/^\*CAP/ { capacitances = 1; print; next } /^\*/ { capacitances = 0 } \
	  capacitances && NF == 4 { $$NF = $$NF * scale } { print }' \
	  $(CROSSTALK_SPEF_$(CHECK_TOP)) > $(CHECK_FAULT_DIR)/top_coupling_x20.spef
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory crosstalk-$(CHECK_TOP) \
	  CROSSTALK_SESSIONS=func_SS_x$(CROSSTALK_SETUP_COUPLING) CROSSTALK_DIR=$(CHECK_FAULT_DIR)/crosstalk_top_scaled \
	  CROSSTALK_SPEF_$(CHECK_TOP)=$(CHECK_FAULT_DIR)/top_coupling_x20.spef
	grep -q '^crosstalk $(CHECK_TOP) func SS x$(CROSSTALK_SETUP_COUPLING): FAIL setup WNS -' \
	  $(CHECK_FAULT_DIR)/crosstalk_top_scaled/$(CHECK_TOP).rpt
	grep -q '^net ' $(CHECK_FAULT_DIR)/crosstalk_top_scaled/$(CHECK_TOP).rpt
	echo "crosstalk top fault: scaled coupling capacitors fail as expected" | tee $(CHECKS_DIR)/crosstalk_top_fault.rpt

# ============================================================
# All four
# ============================================================
# Every check runs, and the target fails if any of them failed
layout-checks:
	failed=""; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory chain-balance || failed="$$failed chain-balance"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory slvt-share    || failed="$$failed slvt-share"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory utilization   || failed="$$failed utilization"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing   || failed="$$failed flat-timing"; \
	if [ -n "$$failed" ]; then echo "layout-checks: FAIL:$$failed"; false; else echo "layout-checks: PASS"; fi

layout-checks-fault: chain-balance-fault slvt-share-fault utilization-fault flat-timing-fault

.PHONY: flat-timing flat-timing-fault slvt-share slvt-share-fault utilization utilization-fault \
        chain-balance chain-balance-fault parallel-runs crosstalk crosstalk-fault crosstalk-top-fault \
        layout-checks layout-checks-fault
