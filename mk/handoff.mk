# Release views for chip integration

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_BUILD ?= build/handoff
HANDOFF_RUN ?= handoff
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600
HANDOFF_MEMORY_GB ?= 20
HANDOFF_TOLERANCE_PS ?= 1.0
HANDOFF_CASES = tests/cases/handoff
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs
HANDOFF_TILE = $(HANDOFF_BUILD)/dcg_tile
HANDOFF_TOP = $(HANDOFF_BUILD)/dcg
HANDOFF_CORNERS = SS TT FF
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_WAIT = python3 scripts/handoff_wait.py --memory-gb $(HANDOFF_MEMORY_GB)

.PHONY: handoff handoff-tile handoff-top handoff-manifest handoff-check-pins handoff-check-model \
  handoff-check-model-tile handoff-check-model-top handoff-faults handoff-faults-tile

# Run step $(1), named $(2), and report its time
define handoff_step
@start=$$(date +%s); echo "handoff: $(2)"; \
{ $(1); } || { echo "handoff: $(2) FAILED"; exit 1; }; \
echo "handoff: $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Run session $(2) into log $(1), show its progress, and stop unless it ends with a line matching $(3)
define handoff_session
$(2) > $(1) 2>&1; status=$$?; \
grep -E '^(abstract|liberty|extract): ' $(1); \
if [ $$status -ne 0 ] || ! grep -q -E '$(3)' $(1); then \
  echo "handoff: session failed with status $$status; see $(1)"; tail -4 $(1); exit 1; \
fi
endef

# Write the abstract, both netlists and the pin table of level $(1), design $(2), from database $(3)
define handoff_abstract
$(call handoff_session,$(HANDOFF_LOGS)/$(1)_abstract.log,HANDOFF_DESIGN=$(2) HANDOFF_SOURCE=$(3) \
  HANDOFF_OUTPUT=$(HANDOFF_BUILD)/$(2) HANDOFF_PINS=$(HANDOFF_WORK)/$(2).pins HANDOFF_THREADS=$(HANDOFF_THREADS) \
  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl,^abstract: .* pin shapes)
endef

# Write the late and early timing models of level $(1), design $(2), at every
# corner, one session each, with the settings $(3) and the command $(4)
# before each session, and gather the port checks that they do not represent
define handoff_liberty
for corner in $(HANDOFF_CORNERS); do \
  view=$$(echo $$corner | tr A-Z a-z); \
  $(4) \
  $(call handoff_session,$(HANDOFF_LOGS)/$(1)_liberty_$$view.log,$(3) HANDOFF_DESIGN=$(2) HANDOFF_CORNER=$$corner \
    HANDOFF_VIEW=$(HANDOFF_BUILD)/$(2)/$(2)_$$view HANDOFF_VIEW_WORK=$(HANDOFF_WORK)/$(2)_$$view \
    HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,^liberty: .* at [A-Z]+$$); \
done; \
{ echo "# $(2): port checks that the Liberty views do not represent; time them on the netlist"; \
  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(2)_$(shell echo $(corner) | tr A-Z a-z).notes) | sort -u; \
} > $(HANDOFF_BUILD)/$(2)/$(2).notes && \
echo "handoff: $(2): $$(grep -c '^unrepresented ' $(HANDOFF_BUILD)/$(2)/$(2).notes) port checks in $(2).notes"
endef

# Copy the SPEF of each extraction model of design $(2) from $(3), or extract it from database $(4)
# after the command $(5)
# The flow extracts model 0 of the rules as its corner X; any further model
# that the rules hold is extracted here.
define handoff_spef
models=$$(grep -c '^DensityModel ' $(HANDOFF_RULES)) && test $$models -ge 1 || { echo "no model in $(HANDOFF_RULES)"; exit 1; }; \
head -20 $(3) | grep -q '^\*DESIGN "$(2)"' || { echo "$(3) is not a SPEF of $(2)"; exit 1; }; \
cp $(3) $(HANDOFF_BUILD)/$(2)/$(2)_rc0.spef && \
for model in $$(seq 1 $$((models - 1))); do \
  $(5) \
  $(call handoff_session,$(HANDOFF_LOGS)/$(1)_extract_$$model.log,HANDOFF_SOURCE=$(4) HANDOFF_MODEL=$$model \
    HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$(HANDOFF_BUILD)/$(2)/$(2)_rc$$model.spef \
    HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff/extract.tcl,^extract: ); \
done; \
echo "handoff: $(2): $$models extraction models"
endef

# Tile views
handoff-tile:
	@mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_TILE)/*
	$(call handoff_step,cp $(TILE_BUILD)/6_final.gds $(HANDOFF_TILE)/dcg_tile.gds,tile GDS)
	$(call handoff_step,$(call handoff_abstract,tile,dcg_tile,$(TILE_BUILD)/6_final.odb),tile abstract and netlists)
	$(call handoff_step,$(call handoff_liberty,tile,dcg_tile,HANDOFF_SOURCE=$(TILE_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(TILE_BUILD)/6_final.spef HANDOFF_SDC=flow/constraints/dcg_tile.func.sdc),tile models)
	$(call handoff_step,$(call handoff_spef,tile,dcg_tile,$(TILE_BUILD)/6_final.spef,$(TILE_BUILD)/6_final.odb),tile SPEF)
	$(call handoff_step,cp flow/constraints/dcg_tile.func.sdc flow/constraints/dcg_tile.shift.sdc $(HANDOFF_TILE)/,tile SDC)

# Top views
# The model reads a copy of the func SDC without its input drivers, beside
# the clocks file that it sources, since write_timing_model would add the
# driver's delay to every arc; the top's SDC has no switch for it.
handoff-top: handoff-tile
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/view_sdc $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_TOP)/*
	$(call handoff_step,cp $(TOP_BUILD)/6_final.gds $(HANDOFF_TOP)/dcg.gds,top GDS)
	$(call handoff_step,$(HANDOFF_WAIT) --label "handoff: top abstract" && \
	  $(call handoff_abstract,top,dcg,$(TOP_BUILD)/6_final.odb),top abstract and netlists)
	$(call handoff_step,test $$(grep -c '^set_driving_cell ' flow/constraints/dcg.func.sdc) -eq 1 && \
	  grep -v '^set_driving_cell ' flow/constraints/dcg.func.sdc > $(HANDOFF_WORK)/view_sdc/dcg.func.sdc && \
	  cp flow/constraints/dcg.clocks.sdc $(HANDOFF_WORK)/view_sdc/,top SDC without drivers)
	$(call handoff_step,$(call handoff_liberty,top,dcg,HANDOFF_SOURCE=$(TOP_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(TOP_BUILD)/6_final.spef HANDOFF_SDC=flow/top/dcg.flow.sdc \
	  DCG_FUNC_SDC=$(abspath $(HANDOFF_WORK))/view_sdc/dcg.func.sdc \
	  HANDOFF_TILE_VIEW=$(HANDOFF_TILE)/dcg_tile_$$view,$(HANDOFF_WAIT) --label "handoff: top model" || exit 1;),top models)
	$(call handoff_step,$(call handoff_spef,top,dcg,$(TOP_BUILD)/6_final.spef,$(TOP_BUILD)/6_final.odb,\
	  $(HANDOFF_WAIT) --label "handoff: top extraction" || exit 1;),top SPEF)
	$(call handoff_step,cp flow/constraints/dcg.func.sdc flow/constraints/dcg.shift.sdc flow/constraints/dcg.clocks.sdc \
	  $(HANDOFF_TOP)/,top SDC)

# Manifest of every file
handoff-manifest:
	$(call handoff_step,python3 scripts/handoff_manifest.py --handoff $(HANDOFF_BUILD) --run $(HANDOFF_RUN) \
	  --commit $$(git rev-parse HEAD) --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) --rules $(HANDOFF_RULES),manifest)

# Pins of each abstract against its database
handoff-check-pins:
	@status=0; \
	python3 scripts/handoff_check_pins.py --lef $(HANDOFF_TILE)/dcg_tile.lef --pins $(HANDOFF_WORK)/dcg_tile.pins || status=1; \
	python3 scripts/handoff_check_pins.py --lef $(HANDOFF_TOP)/dcg.lef --pins $(HANDOFF_WORK)/dcg.pins || status=1; \
	exit $$status

# Each level's model against its routed netlist
# The top is timed with the tiles' views inside.
HANDOFF_CHECK_MODEL_TILE = python3 scripts/handoff_check_model.py --design dcg_tile --small --netlist $(HANDOFF_TILE)/dcg_tile.v \
  --spef $(HANDOFF_TILE)/dcg_tile_rc0.spef --notes $(HANDOFF_TILE)/dcg_tile.notes \
  --tolerance $(HANDOFF_TOLERANCE_PS) --memory-gb $(HANDOFF_MEMORY_GB) --threads $(HANDOFF_THREADS) \
  --timeout $(HANDOFF_TIMEOUT)
HANDOFF_CHECK_MODEL = python3 scripts/handoff_check_model.py --design dcg --netlist $(HANDOFF_TOP)/dcg.v \
  --spef $(HANDOFF_TOP)/dcg_rc0.spef --notes $(HANDOFF_TOP)/dcg.notes --tile-view '$(HANDOFF_TILE)/dcg_tile_{corner}' \
  --tolerance $(HANDOFF_TOLERANCE_PS) --memory-gb $(HANDOFF_MEMORY_GB) --threads $(HANDOFF_THREADS) \
  --timeout $(HANDOFF_TIMEOUT)

handoff-check-model-tile:
	@$(HANDOFF_CHECK_MODEL_TILE) --model '$(HANDOFF_TILE)/dcg_tile_{corner}' --corners SS,FF \
	  --sdc func=flow/constraints/dcg_tile.func.sdc --sdc shift=flow/constraints/dcg_tile.shift.sdc \
	  --out $(HANDOFF_WORK)/check_model_tile

handoff-check-model-top:
	@$(HANDOFF_CHECK_MODEL) --model '$(HANDOFF_TOP)/dcg_{corner}' --corners SS,FF \
	  --sdc func=flow/constraints/dcg.func.sdc --sdc shift=flow/constraints/dcg.shift.sdc \
	  --out $(HANDOFF_WORK)/check_model

handoff-check-model:
	@status=0; \
	$(MAKE) --no-print-directory handoff-check-model-tile || status=1; \
	$(MAKE) --no-print-directory handoff-check-model-top || status=1; \
	exit $$status

# Both levels' views, the manifest and both checks
# Both checks run even after a failure, so that one pass shows both.
handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-top && $(MAKE) --no-print-directory handoff-manifest || exit 1; \
	failed=""; \
	for check in handoff-check-pins handoff-check-model; do \
	  step=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  echo "handoff: $$check done in $$(( $$(date +%s) - step )) s"; \
	done; \
	echo "handoff: $(HANDOFF_BUILD) in $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: every check passed"

# Run bad input $(1) of check $(2): damage $(3) with $(HANDOFF_CASES)/$(1).py
# and the settings $(7) into $(4), or take $(4) as it is when $(3) is empty,
# run the check $(5) on it, and pass only when the check fails with the
# message $(6), which the clean input does not give.
define handoff_fault
( echo "faults: $(1)"; \
  folder=$(HANDOFF_FAULTS); \
  $(if $(3),$(7) FAULT_SOURCE=$(3) FAULT_OUTPUT=$(4) python3 $(HANDOFF_CASES)/$(1).py > $$folder/$(1).damage.log 2>&1 \
    || { echo "faults: $(1): damaging $(3) failed; see $$folder/$(1).damage.log"; exit 1; }; \
  grep '^fault:' $$folder/$(1).damage.log;) \
  $(5) > $$folder/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "faults: $(1): NOT CAUGHT, the check passed"; exit 1; fi; \
  grep -F -m 2 -- '$(strip $(6))' $$folder/$(1).log \
    || { echo "faults: $(1): failed without '$(strip $(6))'; see $$folder/$(1).log"; tail -2 $$folder/$(1).log; exit 1; }; \
  if grep -q -F -- '$(strip $(6))' $$folder/$(2)-clean.log; then \
    echo "faults: $(1): the clean input gives '$(strip $(6))' too"; exit 1; \
  fi; \
  echo "faults: $(1): caught" ) || failed=$$((failed + 1)); \
total=$$((total + 1))
endef

handoff_check_pins = python3 scripts/handoff_check_pins.py --lef $(1) --pins $(2)

# Run the model's bad inputs, made from the views $(1) of design $(2), with
# the check $(3) of views $$1, notes $$2 and output $$3, the clean notes $(4),
# the input $(5) and the output $(6) that the faults change
# Each bad view is one of a pair whose other view is the clean one.
define handoff_model_faults
for fault in model_setup_removed model_setup_relaxed model_truncated model_early_output_later; do \
  cp $(1)_ss_late.lib $(HANDOFF_FAULTS)/$${fault}_ss_late.lib; \
  cp $(1)_ss_early.lib $(HANDOFF_FAULTS)/$${fault}_ss_early.lib; \
done; \
check() { $(3); }; \
check '$(1)_{corner}' $(4) $(HANDOFF_FAULTS)/model-clean > $(HANDOFF_FAULTS)/model-clean.log 2>&1; \
echo "faults: clean model: $$(tail -1 $(HANDOFF_FAULTS)/model-clean.log)"; \
$(call handoff_fault,model_setup_removed,model,$(1)_ss_late.lib,$(HANDOFF_FAULTS)/model_setup_removed_ss_late.lib,\
  check '$(HANDOFF_FAULTS)/model_setup_removed_{corner}' $(4) $(HANDOFF_FAULTS)/model_setup_removed,\
  setup of $(5) has a path in the design and none in the model,FAULT_PORT='$(5)'); \
$(call handoff_fault,model_setup_relaxed,model,$(1)_ss_late.lib,$(HANDOFF_FAULTS)/model_setup_relaxed_ss_late.lib,\
  check '$(HANDOFF_FAULTS)/model_setup_relaxed_{corner}' $(4) $(HANDOFF_FAULTS)/model_setup_relaxed,\
  setup of $(5) reads +,FAULT_PORT='$(5)'); \
$(call handoff_fault,model_early_output_later,model,$(1)_ss_early.lib,$(HANDOFF_FAULTS)/model_early_output_later_ss_early.lib,\
  check '$(HANDOFF_FAULTS)/model_early_output_later_{corner}' $(4) $(HANDOFF_FAULTS)/model_early_output_later,\
  hold of $(6) reads +,FAULT_PORT='$(6)'); \
$(call handoff_fault,model_truncated,model,$(1)_ss_late.lib,$(HANDOFF_FAULTS)/model_truncated_ss_late.lib,\
  check '$(HANDOFF_FAULTS)/model_truncated_{corner}' $(4) $(HANDOFF_FAULTS)/model_truncated,\
  model func SS failed with status); \
$(call handoff_fault,model_absent,model,,,\
  check '$(HANDOFF_FAULTS)/absent_{corner}' $(4) $(HANDOFF_FAULTS)/model_absent,\
  SS model $(HANDOFF_FAULTS)/absent_ss_late.lib does not exist); \
$(call handoff_fault,notes_garbled,model,$(4),$(HANDOFF_FAULTS)/notes_garbled.notes,\
  check '$(1)_{corner}' $(HANDOFF_FAULTS)/notes_garbled.notes $(HANDOFF_FAULTS)/notes_garbled,\
  notes_garbled.notes line,FAULT_PORT='$(6)')
endef

# The model's faults reuse the design slacks of the last model check and
# time the model alone, in func at SS.
handoff_check_model_top_ss = $(HANDOFF_CHECK_MODEL) --model "$$1" --notes "$$2" --corners SS \
  --sdc func=flow/constraints/dcg.func.sdc --design-slacks $(HANDOFF_WORK)/check_model --out "$$3"
handoff_check_model_tile_ss = $(HANDOFF_CHECK_MODEL_TILE) --model "$$1" --notes "$$2" --corners SS \
  --sdc func=flow/constraints/dcg_tile.func.sdc --design-slacks $(HANDOFF_WORK)/check_model_tile --out "$$3"

# Each check on bad inputs made from the top's handoff
handoff-faults: HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
handoff-faults:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	@test -f $(HANDOFF_TOP)/dcg.lef -a -f $(HANDOFF_WORK)/check_model/design_func_SS.slacks \
	  || { echo "faults: run make handoff first"; exit 1; }
	@echo "faults: clean inputs"
	@$(call handoff_check_pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_WORK)/dcg.pins) > $(HANDOFF_FAULTS)/pins-clean.log 2>&1; \
	echo "faults: clean abstract: $$(tail -1 $(HANDOFF_FAULTS)/pins-clean.log)"
	@failed=0; total=0; \
	$(call handoff_fault,lef_pin_moved,pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_FAULTS)/lef_pin_moved.lef,\
	  $(call handoff_check_pins,$(HANDOFF_FAULTS)/lef_pin_moved.lef,$(HANDOFF_WORK)/dcg.pins),MISMATCH code[5] M4 E at); \
	$(call handoff_fault,lef_pin_layer,pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_FAULTS)/lef_pin_layer.lef,\
	  $(call handoff_check_pins,$(HANDOFF_FAULTS)/lef_pin_layer.lef,$(HANDOFF_WORK)/dcg.pins),MISMATCH code[7] M6 E at); \
	$(call handoff_fault,lef_supply_dropped,pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_FAULTS)/lef_supply_dropped.lef,\
	  $(call handoff_check_pins,$(HANDOFF_FAULTS)/lef_supply_dropped.lef,$(HANDOFF_WORK)/dcg.pins),VDD is in the database and not in the abstract); \
	$(call handoff_fault,lef_truncated,pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_FAULTS)/lef_truncated.lef,\
	  $(call handoff_check_pins,$(HANDOFF_FAULTS)/lef_truncated.lef,$(HANDOFF_WORK)/dcg.pins),has no complete MACRO); \
	$(call handoff_fault,pins_absent,pins,,,\
	  $(call handoff_check_pins,$(HANDOFF_TOP)/dcg.lef,$(HANDOFF_FAULTS)/absent.pins),absent.pins does not exist); \
	$(call handoff_model_faults,$(HANDOFF_TOP)/dcg,dcg,$(handoff_check_model_top_ss),$(HANDOFF_TOP)/dcg.notes,sample_valid,code[0]); \
	echo "faults: $$failed of $$total bad inputs not caught"; \
	test $$failed -eq 0

# The model's bad inputs made from the tile's handoff
handoff-faults-tile: HANDOFF_FAULTS = $(HANDOFF_WORK)/faults_tile
handoff-faults-tile:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	@test -f $(HANDOFF_TILE)/dcg_tile_ss_late.lib -a -f $(HANDOFF_WORK)/check_model_tile/design_func_SS.slacks \
	  || { echo "faults: run make handoff-tile and handoff-check-model-tile first"; exit 1; }
	@failed=0; total=0; \
	$(call handoff_model_faults,$(HANDOFF_TILE)/dcg_tile,dcg_tile,$(handoff_check_model_tile_ss),$(HANDOFF_TILE)/dcg_tile.notes,next_valid,code[4]); \
	echo "faults: $$failed of $$total bad inputs not caught"; \
	test $$failed -eq 0
