# Idle power ratio

FLOW_HOME ?= /opt/orfs/flow
POWER_BUILD ?= build/power
POWER_LEVEL ?= top
POWER_TILE_DB ?= build/tile/6_final.odb
POWER_TILE_SPEF ?= build/tile/6_final.spef
POWER_TOP_DB ?= build/top/6_final.odb
POWER_TOP_SPEF ?= build/top/6_final.spef
POWER_BENCH_LOG ?=
POWER_LIMIT_PCT ?= 15
POWER_REQUIRE_MET ?= 0
POWER_THREADS ?= 3
POWER_TIMEOUT ?= 5400
POWER_FAULTS = $(POWER_BUILD)/faults

POWER_RUN = FLOW_HOME=$(FLOW_HOME) POWER_BUILD=$(POWER_BUILD) POWER_LEVEL=$(POWER_LEVEL) \
  POWER_TILE_DB=$(POWER_TILE_DB) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
  POWER_TOP_DB=$(POWER_TOP_DB) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_BENCH_LOG=$(POWER_BENCH_LOG) \
  POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_REQUIRE_MET=$(POWER_REQUIRE_MET) \
  POWER_THREADS=$(POWER_THREADS) POWER_TIMEOUT=$(POWER_TIMEOUT) scripts/idle_power.sh

.PHONY: metrics-idle-power metrics-idle-power-faults metrics-idle-power-estimate

# The top level needs both levels' final databases and parasitics. POWER_LEVEL=tile measures the tile alone.
metrics-idle-power: vectors
	@$(POWER_RUN)

# Placement parasitics of a top database, for development runs before the top is routed
metrics-idle-power-estimate:
	@mkdir -p $(POWER_BUILD)
	@echo "power: placement parasitics of $(POWER_TOP_DB)"
	@FLOW_HOME=$(FLOW_HOME) POWER_DB=$(POWER_TOP_DB) POWER_TILE_VIEWS=$(dir $(POWER_TILE_SPEF))views \
	  POWER_SPEF=$(POWER_BUILD)/dcg_estimated.spef \
	  openroad -no_init -no_splash -exit -threads 1 scripts/power_estimate.tcl > $(POWER_BUILD)/estimate.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/estimate.log; exit 1; }
	@grep '^power_estimate' $(POWER_BUILD)/estimate.log

# Run bad input $(1) with the settings $(2), and pass only when the run fails with the message $(3)
define power_fault
( echo "faults: $(1)"; \
  $(POWER_RUN:scripts/idle_power.sh=) POWER_LEVEL=tile POWER_BUILD=$(POWER_FAULTS)/$(1) $(2) \
    scripts/idle_power.sh > $(POWER_FAULTS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "faults: $(1): NOT CAUGHT, the run passed"; exit 1; fi; \
  grep -F -m 1 -- '$(3)' $(POWER_FAULTS)/$(1).log \
    || { echo "faults: $(1): failed without '$(3)'; see $(POWER_FAULTS)/$(1).log"; exit 1; }; \
  echo "faults: $(1): caught" ) || failed=$$((failed + 1)); \
total=$$((total + 1))
endef

# Bad inputs on the tile level, and a missed limit that is required
# Most faults reuse the clean run's activity and run the power report alone. The other design's activity is the clean
# activity with every cell renamed.
metrics-idle-power-faults: vectors
	@mkdir -p $(POWER_FAULTS)
	@echo "faults: clean tile run"
	@$(POWER_RUN:scripts/idle_power.sh=) POWER_LEVEL=tile scripts/idle_power.sh > $(POWER_FAULTS)/clean.log 2>&1 \
	  || { tail -20 $(POWER_FAULTS)/clean.log; echo "faults: the clean tile run failed"; exit 1; }
	@grep 'FIGURE' $(POWER_FAULTS)/clean.log
	@clean=$(POWER_BUILD)/tile; \
	grep -v '^FIGURE idle_' $$clean/workload.log > $(POWER_FAULTS)/no_idle.log; \
	sed 's/^(INSTANCE "\([^"]*\)"/(INSTANCE "other_\1"/' $$clean/full.saif > $(POWER_FAULTS)/other_design.saif; \
	sed 's/(T0 [0-9]*) (T1 [0-9]*) (TC [0-9]*)/(T0 1000) (T1 0) (TC 0)/' $$clean/idle.saif > $(POWER_FAULTS)/still.saif; \
	failed=0; total=0; \
	$(call power_fault,no-idle-window,POWER_BENCH_LOG=$(POWER_FAULTS)/no_idle.log,has 0 lines FIGURE idle_start_ns); \
	$(call power_fault,other-design,POWER_FULL_SAIF=$(POWER_FAULTS)/other_design.saif \
	  POWER_IDLE_SAIF=$$clean/idle.saif,register and clock gate pins not annotated); \
	$(call power_fault,no-activity,POWER_FULL_SAIF=$$clean/full.saif \
	  POWER_IDLE_SAIF=$(POWER_FAULTS)/still.saif,no toggle in $(POWER_FAULTS)/still.saif); \
	$(call power_fault,missing-parasitics,POWER_TILE_SPEF=$(POWER_FAULTS)/absent.spef,cannot read the tile parasitics); \
	$(call power_fault,limit-required,POWER_LIMIT_PCT=0.1 POWER_REQUIRE_MET=1 POWER_FULL_SAIF=$$clean/full.saif \
	  POWER_IDLE_SAIF=$$clean/idle.saif,the idle power ratio is over 0.1%); \
	$(call power_fault,time-out,POWER_TIMEOUT=5 POWER_FULL_SAIF=$$clean/full.saif \
	  POWER_IDLE_SAIF=$$clean/idle.saif,timed out after 5 s); \
	echo "faults: $$failed of $$total bad inputs not caught"; \
	test $$failed -eq 0
