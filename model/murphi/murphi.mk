# ============================================================
# murphi.mk  Model checks of the tile protocol
# ============================================================

# The checker is the Debian package rumur (apt-get install rumur). It is
# not installed here, and a machine without it fails the target.

MURPHI_SRC     := model/murphi
MURPHI_OUT     := build/murphi
MURPHI_THREADS := 4
MURPHI_SECONDS := 300
MURPHI_CC      := cc
MURPHI_CFLAGS  := -O2 -mcx16
RUMUR          := rumur

# ------------------------------------------------------------
# Runs
# ------------------------------------------------------------
# Each run is one model with some constants changed (NAME=VALUE).
# Design runs must end with no error. Each broken variant must end
# with the counterexample named beside it.

MURPHI_RUNS := protocol scheduler scheduler-frozen scheduler-stall

MURPHI_MODEL_protocol         := wdc_protocol
MURPHI_SET_protocol           :=
MURPHI_MODEL_scheduler        := wdc_scheduler
MURPHI_SET_scheduler          := CREDITS=1 WRITE_STALL=false
MURPHI_MODEL_scheduler-frozen := wdc_scheduler
MURPHI_SET_scheduler-frozen   := FROZEN=true
MURPHI_MODEL_scheduler-stall  := wdc_scheduler
MURPHI_SET_scheduler-stall    := MEMORY_TEST=false
MURPHI_BOUND_scheduler-stall  := 50

MURPHI_FAULT_RUNS := $(foreach n,1 2 3 4 5 6,protocol-fault$(n) scheduler-fault$(n))

$(foreach n,1 2 3 4 5 6,$(eval MURPHI_MODEL_protocol-fault$(n) := wdc_protocol))
$(foreach n,1 2 3 4 5 6,$(eval MURPHI_MODEL_scheduler-fault$(n) := wdc_scheduler))

MURPHI_SET_protocol-fault1   := FAULT=1
MURPHI_SET_protocol-fault2   := FAULT=2
MURPHI_SET_protocol-fault3   := FAULT=3
MURPHI_SET_protocol-fault4   := FAULT=4
MURPHI_SET_protocol-fault5   := FAULT=5
MURPHI_SET_protocol-fault6   := FAULT=6
MURPHI_SET_scheduler-fault1  := FAULT=1 MEMORY_TEST=false
MURPHI_SET_scheduler-fault2  := FAULT=2 CREDITS=1 WRITE_STALL=false
MURPHI_SET_scheduler-fault3  := FAULT=3 CREDITS=1 WRITE_STALL=false
MURPHI_SET_scheduler-fault4  := FAULT=4 CREDITS=1 WRITE_STALL=false
MURPHI_SET_scheduler-fault5  := FAULT=5 FROZEN=true
MURPHI_SET_scheduler-fault6  := FAULT=6 CREDITS=1 WRITE_STALL=false

MURPHI_EXPECT_protocol-fault1  := rel_beat for a slot that has not reported done
MURPHI_EXPECT_protocol-fault2  := at most one tile in flight per cluster
MURPHI_EXPECT_protocol-fault3  := one owner per engine slot
MURPHI_EXPECT_protocol-fault4  := dispatch during the memory test
MURPHI_EXPECT_protocol-fault5  := deadlock
MURPHI_EXPECT_protocol-fault6  := order queue overflow
MURPHI_EXPECT_scheduler-fault1 := two engines deliver to one cluster in the same cycle
MURPHI_EXPECT_scheduler-fault2 := one owner per engine slot
MURPHI_EXPECT_scheduler-fault3 := memory test overwrites an accepted tile
MURPHI_EXPECT_scheduler-fault4 := sts_done still high at the top when the last beat arrives
MURPHI_EXPECT_scheduler-fault5 := deadlock
MURPHI_EXPECT_scheduler-fault6 := order queue overflow

murphi_name     = $(word 1,$(subst =, ,$1))
murphi_value    = $(word 2,$(subst =, ,$1))
murphi_sed      = $(foreach s,$(MURPHI_SET_$1),-e 's/^\(  $(call murphi_name,$s) *:\) [^;]*;/\1 $(call murphi_value,$s);/')
murphi_grep     = $(foreach s,$(MURPHI_SET_$1),grep -q '^  $(call murphi_name,$s) *: $(call murphi_value,$s);' $2 &&) true
murphi_deadlock = $(if $(filter wdc_protocol,$(MURPHI_MODEL_$1)),stuck,stuttering)

.PHONY: model model-faults murphi-tool

model: $(addprefix murphi-run-,$(MURPHI_RUNS))

model-faults: $(addprefix murphi-fault-,$(MURPHI_FAULT_RUNS))

murphi-tool:
	@command -v $(RUMUR) > /dev/null || { echo "murphi.mk: $(RUMUR) not found, the Debian package rumur is needed"; exit 1; }

$(MURPHI_OUT):
	mkdir -p $@

# ------------------------------------------------------------
# Generate, compile
# ------------------------------------------------------------
# The constants are set by editing one line each. The grep fails the
# build when a line was not found.

.SECONDEXPANSION:
$(MURPHI_OUT)/%.m: $(MURPHI_SRC)/$$(MURPHI_MODEL_$$*).m $(MURPHI_SRC)/murphi.mk | $(MURPHI_OUT)
	@test -n "$(MURPHI_MODEL_$*)" || { echo "murphi.mk: no run named $*"; exit 1; }
	sed -e '' $(call murphi_sed,$*) $< > $@.tmp
	$(call murphi_grep,$*,$@.tmp)
	mv $@.tmp $@

$(MURPHI_OUT)/%.c: $(MURPHI_OUT)/%.m | murphi-tool
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --pack-state off \
	  --colour off --deadlock-detection $(call murphi_deadlock,$*) \
	  --bound $(or $(MURPHI_BOUND_$*),0) --output $@ $<

$(MURPHI_OUT)/%.bin: $(MURPHI_OUT)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------
# Check
# ------------------------------------------------------------
# Every run is limited to MURPHI_SECONDS. A run cut by the limit fails,
# whatever it had found.

define murphi_execute
	@start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(MURPHI_OUT)/$1.bin > $(MURPHI_OUT)/$1.log 2>&1; \
	echo $$? > $(MURPHI_OUT)/$1.rc; \
	echo $$(( $$(date +%s) - start )) > $(MURPHI_OUT)/$1.seconds
endef

murphi-run-%: $(MURPHI_OUT)/%.bin
	$(call murphi_execute,$*)
	@rc=$$(cat $(MURPHI_OUT)/$*.rc); \
	seconds=$$(cat $(MURPHI_OUT)/$*.seconds); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_OUT)/$*.log); \
	if [ $$rc -eq 124 ]; then \
	  echo "MODEL $* FAIL: run exceeded $(MURPHI_SECONDS) s"; exit 1; \
	elif [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MURPHI_OUT)/$*.log; then \
	  echo "MODEL $* FAIL: see $(MURPHI_OUT)/$*.log"; \
	  grep -m 3 -E 'failed|error|deadlock' $(MURPHI_OUT)/$*.log; exit 1; \
	else \
	  echo "MODEL $* PASS: $$states in $$seconds s"; \
	fi

murphi-fault-%: $(MURPHI_OUT)/%.bin
	$(call murphi_execute,$*)
	@rc=$$(cat $(MURPHI_OUT)/$*.rc); \
	seconds=$$(cat $(MURPHI_OUT)/$*.seconds); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MURPHI_OUT)/$*.log); \
	if [ $$rc -eq 124 ]; then \
	  echo "MODEL $* FAIL: run exceeded $(MURPHI_SECONDS) s"; exit 1; \
	elif [ $$rc -eq 0 ] || ! grep -q '$(MURPHI_EXPECT_$*)' $(MURPHI_OUT)/$*.log; then \
	  echo "MODEL $* FAIL: expected counterexample '$(MURPHI_EXPECT_$*)' not found"; exit 1; \
	else \
	  echo "MODEL $* PASS: counterexample '$(MURPHI_EXPECT_$*)' after $$states in $$seconds s"; \
	fi
