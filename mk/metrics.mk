# Metrics beside sign-off

FLOW_HOME ?= /opt/orfs/flow
METRICS_BUILD ?= build/metrics
METRICS_TILE_DB ?= build/tile/6_final.odb
METRICS_TILE_SPEF ?= build/tile/6_final.spef
METRICS_TOP_DB ?= build/top/6_final.odb
METRICS_TOP_SPEF ?= build/top/6_final.spef
METRICS_TILE_VIEWS ?= $(dir $(METRICS_TILE_DB))views
# Set to 1 to time a placed top on parasitics estimated from its placement,
# in place of METRICS_TOP_SPEF. Its figures are no sign-off figures.
METRICS_TOP_ESTIMATE ?= 0
# Set to 1 to fail on negative slack or an SLVT share over its limit
METRICS_REQUIRE_MET ?= 0
METRICS_THREADS ?= 4
METRICS_TIMEOUT ?= 3600
METRICS_CASES = tests/cases/metrics
metrics_comma := ,

METRICS = FLOW_HOME=$(FLOW_HOME) python3 scripts/metrics.py --threads $(METRICS_THREADS) \
  --timeout $(METRICS_TIMEOUT) --out $(METRICS_BUILD) \
  --tile-db $(METRICS_TILE_DB) --tile-spef $(METRICS_TILE_SPEF) \
  --top-db $(METRICS_TOP_DB) --top-spef $(METRICS_TOP_SPEF) --views $(METRICS_TILE_VIEWS) \
  $(if $(filter 1,$(METRICS_TOP_ESTIMATE)),--estimate-top) $(if $(filter 1,$(METRICS_REQUIRE_MET)),--require-met)

.PHONY: metrics-flat-timing metrics-clock metrics-slvt metrics-utilization metrics-faults

metrics-flat-timing:
	@$(METRICS) flat-timing

metrics-clock:
	@$(METRICS) clock

metrics-slvt:
	@$(METRICS) slvt

metrics-utilization:
	@$(METRICS) utilization

# Run bad input $(1) with the arguments $(2) after those of the target, and
# pass only when the script fails with the message $(3)
define metrics_fault
( echo "faults: $(1)"; \
  log=$(METRICS_BUILD)/faults/$(1).log; \
  $(METRICS) --out $(METRICS_BUILD)/faults/$(1) $(2) > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "faults: $(1): NOT CAUGHT, the script passed"; exit 1; fi; \
  grep -F -m 3 -- '$(strip $(3))' $$log \
    || { echo "faults: $(1): failed without '$(strip $(3))'; see $$log"; tail -3 $$log; exit 1; }; \
  echo "faults: $(1): caught" ) || failed=$$((failed + 1)); \
total=$$((total + 1))
endef

# Bad inputs
# The damaged files are made from the inputs of the targets, under the build
# folder. The flat sessions that must get past linking run at one corner.
metrics-faults:
	@rm -rf $(METRICS_BUILD)/faults && mkdir -p $(METRICS_BUILD)/faults
	@echo "faults: making the bad inputs"
	@FAULT_SOURCE=$(METRICS_TILE_DB) FAULT_OUTPUT=$(METRICS_BUILD)/faults/no_cells.odb \
	  timeout $(METRICS_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 \
	  $(METRICS_CASES)/standard_cells_removed.tcl > $(METRICS_BUILD)/faults/no_cells.damage.log 2>&1 \
	  || { echo "faults: making no_cells.odb failed"; exit 1; }
	@head -c 200000 $(METRICS_TILE_DB) > $(METRICS_BUILD)/faults/truncated.odb
	@awk '/^\*D_NET/ && ++nets > 2 {exit} {print}' $(METRICS_TILE_SPEF) > $(METRICS_BUILD)/faults/two_nets.spef
	@failed=0; total=0; \
	$(call metrics_fault,flat-timing-no-spef,flat-timing --no-estimate-top --top-spef $(METRICS_BUILD)/faults/absent.spef,\
	  top SPEF $(METRICS_BUILD)/faults/absent.spef does not exist); \
	$(call metrics_fault,flat-timing-wrong-design,flat-timing --no-estimate-top --modes func --corners SS --top-spef $(METRICS_TILE_SPEF),\
	  SPEF $(METRICS_TILE_SPEF) is of design dcg_tile); \
	$(call metrics_fault,flat-timing-unannotated,flat-timing --modes func --corners SS \
	  --tile-spef $(METRICS_BUILD)/faults/two_nets.spef,drivers without parasitics); \
	$(call metrics_fault,clock-unmatched-sdc,clock --corners SS --tile-sdc $(METRICS_CASES)/dcg_tile_unmatched.sdc,\
	  dcg_tile_unmatched.sdc line 6$(metrics_comma) port); \
	$(call metrics_fault,clock-no-views,clock --views $(METRICS_BUILD)/faults,\
	  SS tile view $(METRICS_BUILD)/faults/dcg_tile_ss.lib does not exist); \
	$(call metrics_fault,slvt-no-cells,slvt --tile-db $(METRICS_BUILD)/faults/no_cells.odb,\
	  no_cells.odb holds no standard cells); \
	$(call metrics_fault,utilization-truncated,utilization --tile-db $(METRICS_BUILD)/faults/truncated.odb,\
	  cannot read $(METRICS_BUILD)/faults/truncated.odb); \
	$(call metrics_fault,utilization-no-tiles,utilization --top-db $(METRICS_TILE_DB),\
	  $(METRICS_TILE_DB) holds no tile macros); \
	echo "faults: $$failed of $$total bad inputs not caught"; \
	test $$failed -eq 0
