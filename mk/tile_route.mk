# dcg_tile clock tree, routing and GDS

# The stage that makes the placed database. Empty, the stages start from the
# 3_place.odb that stands in TILE_BUILD, such as a copy from another folder.
TILE_PLACE_STAGE ?= tile-place
TILE_ROUTE_COMMON = $(TILE_COMMON) flow/common/checks.tcl mk/tile_route.mk
TILE_KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
               asap7sc7p5t_28_SL_220121a.gds)
TILE_KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
TILE_STREAM_SCRIPTS = $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py
TILE_VIEWS = $(addprefix $(TILE_BUILD)/views/,dcg_tile.lef dcg_tile_ss.lib dcg_tile_tt.lib dcg_tile_ff.lib)

.PHONY: tile-cts tile-route tile-final

# clock tree and repair at both corners
tile-cts: $(TILE_PLACE_STAGE)
	$(call tile_stage,$(TILE_BUILD)/4_cts.odb,$(TILE_BUILD)/3_place.odb flow/tile/cts.tcl \
	  $(TILE_SDC) $(TILE_ROUTE_COMMON),\
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/4_cts.log flow/tile/cts.tcl,)

# global route, repair, fill and detailed route
tile-route: tile-cts
	$(call tile_stage,$(TILE_BUILD)/5_route.odb,$(TILE_BUILD)/4_cts.odb flow/tile/route.tcl \
	  $(TILE_SDC) $(TILE_ROUTE_COMMON),\
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/5_route.log flow/tile/route.tcl,)

# final database, parasitics, GDS and views
# The .lyt names its LEFs relative to the DEF's folder; from anywhere else
# KLayout drops the vias with only a warning, so any warning but its note on
# the DEF's units stops the stage.
tile-final: tile-route
	$(call tile_stage,$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.spef,\
	  $(TILE_BUILD)/5_route.odb flow/tile/final.tcl $(TILE_SDC) $(TILE_ROUTE_COMMON),\
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_final.log flow/tile/final.tcl,)
	$(call tile_stage,$(TILE_BUILD)/6_final.gds,$(TILE_BUILD)/6_final.def $(TILE_KIT_LEFS) \
	  $(TILE_KIT_GDS) $(TILE_KLAYOUT_TECH) $(TILE_STREAM_SCRIPTS) mk/tile_route.mk,\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_KLAYOUT_TECH) \
	    --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_KIT_LEFS) \
	    --reference-dir $(TILE_BUILD) && \
	  klayout -zz -rd design_name=dcg_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	    -rd "in_files=$(TILE_KIT_GDS)" -rd seal_file= -rd out_file=$(TILE_BUILD)/6_final.gds \
	    -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 && \
	  ! grep -i 'warning\|error' $(TILE_BUILD)/logs/6_gds.log | grep -v 'DEF UNITS does not match',)
	$(call tile_stage,$(TILE_VIEWS),$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef \
	  flow/tile/abstract.tcl scripts/view_ocv.py $(TILE_SDC) $(TILE_ROUTE_COMMON),\
	  for view in lef ss tt ff; do \
	    ABSTRACT_SOURCE=$(TILE_BUILD)/6_final.odb ABSTRACT_VIEW=$$view \
	      $(TILE_OPENROAD) -log $(TILE_BUILD)/logs/6_abstract_$$view.log flow/tile/abstract.tcl || exit 1; \
	  done,)
