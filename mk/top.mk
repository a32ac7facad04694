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

# Clock tree, routing and final database, in own sessions on the placed database
TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) DCG_TILE_VIEWS=$(DCG_TILE_VIEWS) \
	DCG_FLOW_SDC=$(TOP_ROOT)/flow/top/dcg.flow.sdc DCG_FUNC_SDC=$(TOP_ROOT)/flow/constraints/dcg.func.sdc \
	DETAIL_PLACEMENT_ARGS="-max_displacement {200 100}" FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -exit -threads $(TOP_THREADS)
TOP_LATE_COMMON = $(TOP_CONFIG_INPUTS) $(TOP_ROOT)/flow/top/corners.tcl $(TOP_ROOT)/flow/top/upper_rc.tcl \
	$(TOP_ROOT)/flow/top/legalize.tcl $(TOP_ROOT)/flow/top/dcg.flow.sdc $(wildcard $(TOP_ROOT)/flow/constraints/dcg.*.sdc) \
	$(TOP_ROOT)/flow/common/asap7.tcl $(TOP_ROOT)/flow/common/checks.tcl \
	$(DCG_TILE_VIEWS)/dcg_tile_ss.lib $(DCG_TILE_VIEWS)/dcg_tile_ff.lib
TOP_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TOP_KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
DCG_TILE_GDS ?= $(TOP_ROOT)/build/tile/6_final.gds

.PHONY: top-cts top-route top-final

top-cts: top-place
	@mkdir -p $(TOP_BUILD)/logs
	$(call top_run_stage,$(TOP_BUILD)/4_cts.odb,$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts.log $(TOP_ROOT)/flow/top/cts.tcl,\
	  $(TOP_LATE_COMMON) $(TOP_BUILD)/3_place.odb.inputs $(TOP_ROOT)/flow/top/cts.tcl)

top-route: top-cts
	$(call top_run_stage,$(TOP_BUILD)/5_route.odb,$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_route.log $(TOP_ROOT)/flow/top/route.tcl,\
	  $(TOP_LATE_COMMON) $(TOP_BUILD)/4_cts.odb.inputs $(TOP_ROOT)/flow/top/route.tcl)

# The .lyt names its LEFs relative to the DEF's folder; from anywhere else KLayout drops the vias with only a warning, so
# any warning but its note on the DEF's units stops the stage.
top-final: top-route
	$(call top_run_stage,$(TOP_BUILD)/6_final.odb,$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log $(TOP_ROOT)/flow/top/final.tcl,\
	  $(TOP_LATE_COMMON) $(TOP_BUILD)/5_route.odb.inputs $(TOP_ROOT)/flow/top/final.tcl)
	$(call top_run_stage,$(TOP_BUILD)/6_final.gds,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_KIT_LEFS) $(DCG_TILE_VIEWS)/dcg_tile.lef \
	    --reference-dir $(TOP_BUILD) && \
	  klayout -zz -rd design_name=dcg -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd "in_files=$(TOP_KIT_GDS) $(DCG_TILE_GDS)" -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 && \
	  ! grep -i 'warning\|error' $(TOP_BUILD)/logs/6_gds.log | grep -v 'DEF UNITS does not match',\
	  $(TOP_BUILD)/6_final.odb.inputs $(DCG_TILE_GDS) $(TOP_ROOT)/mk/top.mk)
	$(call top_run_stage,$(TOP_BUILD)/6_final.png,\
	  QT_QPA_PLATFORM=offscreen klayout -b -r $(TOP_ROOT)/flow/tile/image.py -rd design=$(TOP_BUILD)/6_final.def \
	    -rd "lefs=$(TOP_KIT_LEFS) $(DCG_TILE_VIEWS)/dcg_tile.lef" -rd image=$(TOP_BUILD)/6_final.png,\
	  $(TOP_BUILD)/6_final.odb.inputs $(TOP_ROOT)/flow/tile/image.py)

# Bump feed points for the sign-off's drop analysis, from the top's power grid
.PHONY: top-bumps
top-bumps: top-floorplan
	BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=$(TOP_ROOT)/signoff/dcg.bumps.toml \
	  openroad -no_init -exit $(TOP_ROOT)/scripts/bump_sources.tcl
