# dcg_tile implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TILE_BUILD ?= build/tile
THREADS ?= 8
TILE_VARIANT ?= base
TILE_ORFS_ARGS ?=
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS = $(TILE_BUILD)/orfs
TILE_RESULTS = $(TILE_ORFS)/results/asap7/dcg_tile/$(TILE_VARIANT)
TILE_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS)
TILE_COMMON = flow/common/asap7.tcl mk/tile.mk
TILE_SDC = flow/constraints/dcg_tile.func.sdc /opt/signoff/sdc.tcl

TILE_PACKAGE ?= rtl/common/dcg_pkg.sv
TILE_SOURCES ?= $(sort $(wildcard rtl/tile/*.sv))
TILE_RTL = $(TILE_PACKAGE) $(filter-out %/dcg_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(TILE_SOURCES)

# The latest tile database; the views follow it to the routed one.
TILE_ABSTRACT_SOURCE ?= $(TILE_BUILD)/3_place.odb

# Run $(3) unless every output in $(1) exists and the first one's .sha256
# holds the hash of the content of the inputs $(2) and of the settings $(4).
# A missing input fails the hash and so the stage.
define tile_stage
@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
@sums=$$(sha256sum $(2)) || exit 1; \
hash=$$(printf '%s\n%s\n' "$$sums" "$(4)" | sha256sum | cut -c1-64); \
fresh=1; \
[ "$$(cat $(firstword $(1)).sha256 2>/dev/null)" = "$$hash" ] || fresh=0; \
for output in $(1); do [ -f $$output ] || fresh=0; done; \
if [ $$fresh = 1 ]; then \
  echo "$@: up to date ($(firstword $(1)))"; \
else \
  start=$$(date +%s); \
  rm -f $(firstword $(1)).sha256 && \
  echo "$@: running" && $(3) && \
  echo "$$hash" > $(firstword $(1)).sha256 && \
  echo "$@: done in $$(( $$(date +%s) - start )) s"; \
fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-taps

# synthesis
tile-synth:
	$(call tile_stage,$(TILE_BUILD)/1_synth.v,$(TILE_RTL) flow/tile/config.mk mk/tile.mk,\
	  rm -rf $(TILE_RESULTS) $(TILE_ORFS)/logs/asap7/dcg_tile/$(TILE_VARIANT) \
	         $(TILE_ORFS)/reports/asap7/dcg_tile/$(TILE_VARIANT) \
	         $(TILE_ORFS)/objects/asap7/dcg_tile/$(TILE_VARIANT) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	    WORK_HOME=$(abspath $(TILE_ORFS)) FLOW_VARIANT=$(TILE_VARIANT) NUM_CORES=$(THREADS) \
	    TILE_PACKAGE=$(abspath $(TILE_PACKAGE)) TILE_SOURCES="$(abspath $(TILE_SOURCES))" \
	    DONT_USE_CELLS="$(TILE_DONT_USE)" $(TILE_ORFS_ARGS) synth && \
	  cp $(TILE_ORFS)/reports/asap7/dcg_tile/$(TILE_VARIANT)/synth_stat.txt $(TILE_BUILD)/reports/1_synth_stat.txt && \
	  grep -m1 -E '^ +[0-9]+ +\S+ +cells$$' $(TILE_BUILD)/reports/1_synth_stat.txt && \
	  cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/1_synth.v,\
	  $(TILE_VARIANT) $(TILE_PACKAGE) $(TILE_SOURCES) $(TILE_DONT_USE) $(TILE_ORFS_ARGS))

# floorplan, power grid and scan swap
tile-floorplan: tile-synth
	$(call tile_stage,$(TILE_BUILD)/2_floorplan.odb,$(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl \
	  flow/tile/pins.tcl flow/common/scan_swap.tcl $(TILE_COMMON),\
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/2_floorplan.log flow/tile/floorplan.tcl,)

# placement, scan stitch, checks and image
tile-place: tile-floorplan
	$(call tile_stage,$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.png,$(TILE_BUILD)/2_floorplan.odb \
	  flow/tile/place.tcl flow/tile/image.py flow/common/scan_stitch.tcl flow/common/checks.tcl \
	  $(TILE_SDC) $(TILE_COMMON),\
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/3_place.log flow/tile/place.tcl && \
	  klayout -b -r flow/tile/image.py -rd design=$(TILE_BUILD)/3_place.def \
	    -rd "lefs=$(TILE_KIT_LEFS)" -rd image=$(TILE_BUILD)/3_place.png,)

# views for the top
tile-abstract: tile-place
	$(call tile_stage,$(TILE_BUILD)/views/dcg_tile.lef $(TILE_BUILD)/views/dcg_tile_ss.lib \
	  $(TILE_BUILD)/views/dcg_tile_tt.lib $(TILE_BUILD)/views/dcg_tile_ff.lib,\
	  $(TILE_ABSTRACT_SOURCE) flow/tile/abstract.tcl scripts/view_ocv.py $(TILE_SDC) $(TILE_COMMON),\
	  for view in lef ss tt ff; do \
	    ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) ABSTRACT_VIEW=$$view \
	      $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_abstract_$$view.log flow/tile/abstract.tcl || exit 1; \
	  done,$(TILE_ABSTRACT_SOURCE))

# synthesis at each allowed TAPS, from copies of the package
tile-taps:
	@for taps in 3 4 5; do \
	  mkdir -p $(TILE_BUILD)/taps$$taps && \
	  sed "s/parameter int TAPS = [0-9]*;/parameter int TAPS = $$taps;/" rtl/common/dcg_pkg.sv \
	    > $(TILE_BUILD)/taps$$taps/dcg_pkg.sv && \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-synth \
	    TILE_BUILD=$(TILE_BUILD)/taps$$taps TILE_VARIANT=taps$$taps \
	    TILE_PACKAGE=$(TILE_BUILD)/taps$$taps/dcg_pkg.sv || exit 1; \
	done
	@for taps in 3 4 5; do \
	  stat=$(TILE_BUILD)/taps$$taps/reports/1_synth_stat.txt; \
	  printf 'tile-taps: TAPS %s: %s cells, %s um2, %s flops\n' $$taps \
	    $$(grep -m1 -E '^ +[0-9]+ +\S+ +cells$$' $$stat | awk '{print $$1}') \
	    $$(grep -m1 'Chip area' $$stat | awk '{print $$NF}') \
	    $$(grep -E '^ +[0-9]+ +\S+ +DFF' $$stat | awk '{n += $$1} END {print n}'); \
	done
