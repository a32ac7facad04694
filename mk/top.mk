# dcg top flow

SHELL := /bin/bash

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(TOP_ROOT)/build/top
DCG_TILE_VIEWS ?= $(TOP_ROOT)/build/tile/views
DCG_TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_THREADS ?= 8

TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/dcg/base
TOP_REPORTS = $(TOP_BUILD)/reports

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan twin.
# Synthesis also keeps off the scan flops, which the swap puts in, and the later stages may size them.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TOP_DONT_USE_SYNTH = $(TOP_DONT_USE) SDF*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs \
	DCG_TILE_VIEWS=$(DCG_TILE_VIEWS) \
	DCG_TOP_RTL="$(DCG_TOP_RTL)" \
	NUM_CORES=$(TOP_THREADS)

# Stage inputs, hashed by content
TOP_CONFIG_INPUTS = $(TOP_ROOT)/mk/top.mk $(TOP_ROOT)/flow/top/config.mk
TOP_SYNTH_INPUTS = $(TOP_CONFIG_INPUTS) \
	$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(DCG_TOP_RTL) \
	$(TOP_ROOT)/flow/top/dcg.flow.sdc $(wildcard $(TOP_ROOT)/flow/constraints/dcg.*.sdc) \
	$(DCG_TILE_VIEWS)/dcg_tile.lef $(DCG_TILE_VIEWS)/dcg_tile_ss.lib
TOP_FLOORPLAN_INPUTS = $(TOP_CONFIG_INPUTS) $(TOP_RESULTS)/1_synth.odb.inputs \
	$(addprefix $(TOP_ROOT)/flow/top/,grid.tcl die.tcl pins.tcl tiles.tcl regions.tcl pdn.tcl scan_swap.tcl) \
	$(sort $(wildcard $(TOP_ROOT)/flow/common/*.tcl))
TOP_PLACE_INPUTS = $(TOP_CONFIG_INPUTS) $(TOP_RESULTS)/2_floorplan.odb.inputs \
	$(TOP_ROOT)/flow/top/scan_stitch.tcl $(TOP_ROOT)/flow/top/legalize.tcl $(sort $(wildcard $(TOP_ROOT)/flow/common/*.tcl))
TOP_CHECK_INPUTS = $(TOP_CONFIG_INPUTS) $(TOP_RESULTS)/3_place.odb.inputs \
	$(TOP_ROOT)/flow/top/place_check.tcl $(TOP_ROOT)/flow/top/upper_rc.tcl $(TOP_ROOT)/flow/common/asap7.tcl \
	$(wildcard $(TOP_ROOT)/flow/constraints/dcg.*.sdc) $(DCG_TILE_VIEWS)/dcg_tile_ss.lib

# Run $(2) unless the recorded hash of the inputs $(3) beside output $(1) matches
define top_run_stage
	@for input in $(3); do test -f $$input || { echo "missing input: $$input"; exit 1; }; done
	@hash=$$(sha256sum $(3) | sed 's| .*/| |' | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).inputs 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, kept"; \
	else \
	  rm -f $(1).inputs && $(2) && test -f $(1) && echo $$hash > $(1).inputs; \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-clean

top-synth:
	$(call top_run_stage,$(TOP_RESULTS)/1_synth.odb,$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" clean_synth synth && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v,$(TOP_SYNTH_INPUTS))

top-floorplan: top-synth
	$(call top_run_stage,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan,$(TOP_FLOORPLAN_INPUTS))

top-place: top-floorplan
	$(call top_run_stage,$(TOP_RESULTS)/3_place.odb,$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place,$(TOP_PLACE_INPUTS))
	$(call top_run_stage,$(TOP_BUILD)/3_place.odb,$(TOP_PLACE_CHECK),$(TOP_CHECK_INPUTS))

# Checks and reports on the placed database, in both modes; the pictures need the GUI, which runs offscreen
TOP_PLACE_CHECK = mkdir -p $(TOP_REPORTS) && \
	for mode in func shift; do \
	  QT_QPA_PLATFORM=offscreen DCG_CHECK_MODE=$$mode FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) \
	  RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS) DCG_TILE_VIEWS=$(DCG_TILE_VIEWS) \
	  DCG_FUNC_SDC=$(TOP_ROOT)/flow/constraints/dcg.func.sdc DCG_SHIFT_SDC=$(TOP_ROOT)/flow/constraints/dcg.shift.sdc \
	  openroad -gui -threads $(TOP_THREADS) -no_splash -exit $(TOP_ROOT)/flow/top/place_check.tcl \
	  > $(TOP_REPORTS)/place_check_$$mode.log 2>&1; status=$$?; \
	  grep "^place_check\|^  " $(TOP_REPORTS)/place_check_$$mode.log; \
	  test $$status -eq 0 || { tail -20 $(TOP_REPORTS)/place_check_$$mode.log; exit 1; }; \
	done && cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place.odb

top-clean:
	rm -rf $(TOP_BUILD)/orfs $(TOP_REPORTS)
