# Gate-level scan shift and reset checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
GATE_BUILD ?= build/gate
GATE_TILE_DB ?= build/tile/6_final.odb
GATE_TOP_DB ?= build/top/6_final.odb
GATE_JOBS ?= 3
GATE_TIMEOUT ?= 1800
GATE_OPENROAD = timeout $(GATE_TIMEOUT) openroad -no_init -no_splash -exit -threads 1
GATE_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,L SL,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)VT_TT_nldm_*.lib*)))
GATE_CELLS = tb/cells/ICGx1_ASAP7_75t_L.v
SCAN_CASES = tests/cases/scan
RESET_CASES = tests/cases/reset
RESET_RTL = $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: check-scan-shift check-scan-shift-faults check-reset-x check-reset-x-faults \
  check-reset-order check-reset-order-faults \
  gate-tile-netlist gate-top-netlist

# Write the netlist of database $(1) to $(2)
define gate_netlist
@mkdir -p $(GATE_BUILD)
@rm -f $(2)
@GATE_DB=$(1) GATE_NETLIST=$(2) $(GATE_OPENROAD) scripts/gate_netlist.tcl > $(2).log 2>&1; status=$$?; \
grep '^gate_netlist' $(2).log; \
if [ $$status -eq 124 ]; then echo "gate_netlist: timed out after $(GATE_TIMEOUT) s"; fi; \
test $$status -eq 0 && test -s $(2) || { echo "gate_netlist: FAIL no netlist from $(1); see $(2).log"; exit 1; }
endef

# Models of the cells in netlists $(1), into folder $(2)
define gate_models
@test $(words $(GATE_LIBERTY)) -eq 10 || { echo "gate_models: FAIL found $(words $(GATE_LIBERTY)) of the 10 Liberty files"; exit 1; }
@$(PYTHON) scripts/gate_models.py --liberty $(GATE_LIBERTY) --cells $(GATE_CELLS) --netlists $(1) --out $(2)
endef

# Shift check of level $(1) on the tile netlist $(2) and the top netlist $(3), with the models in
# folder $(4), in folder $(5)
scan_shift = $(PYTHON) scripts/scan_shift.py --level $(1) --tile $(2) $(if $(3),--top $(3)) \
  --models $(4) --out $(5) --jobs $(GATE_JOBS) --timeout $(GATE_TIMEOUT)

gate-tile-netlist:
	$(call gate_netlist,$(GATE_TILE_DB),$(GATE_BUILD)/tile.v)

gate-top-netlist:
	$(call gate_netlist,$(GATE_TOP_DB),$(GATE_BUILD)/top.v)

check-scan-shift: gate-tile-netlist gate-top-netlist
	$(call gate_models,$(GATE_BUILD)/tile.v $(GATE_BUILD)/top.v,$(GATE_BUILD)/models)
	@$(call scan_shift,tile,$(GATE_BUILD)/tile.v,,$(GATE_BUILD)/models,$(GATE_BUILD)/scan-tile)
	@$(call scan_shift,top,$(GATE_BUILD)/tile.v,$(GATE_BUILD)/top.v,$(GATE_BUILD)/models,$(GATE_BUILD)/scan-top)

# Run bad input $(1): damage the tile netlist with $(SCAN_CASES)/$(1).py, check
# it, and pass only when the check fails with the message $(2), which the clean
# netlist does not give.
define scan_fault
( echo "faults: $(1)"; \
  folder=$(GATE_BUILD)/scan-faults; \
  FAULT_SOURCE=$(GATE_BUILD)/tile.v FAULT_OUTPUT=$$folder/$(1).v $(PYTHON) $(SCAN_CASES)/$(1).py \
    > $$folder/$(1).damage.log 2>&1 || { echo "faults: $(1): damaging the netlist failed; see $$folder/$(1).damage.log"; exit 1; }; \
  grep '^fault:' $$folder/$(1).damage.log; \
  $(call scan_shift,tile,$$folder/$(1).v,,$$folder/models,$$folder/$(1)) > $$folder/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "faults: $(1): NOT CAUGHT, the check passed"; exit 1; fi; \
  grep -F -m 3 -- '$(2)' $$folder/$(1).log \
    || { echo "faults: $(1): failed without '$(2)'; see $$folder/$(1).log"; exit 1; }; \
  if grep -q -F -- '$(2)' $$folder/clean.log; then echo "faults: $(1): the clean netlist gives '$(2)' too"; exit 1; fi; \
  echo "faults: $(1): caught" ) || failed=$$((failed + 1)); \
total=$$((total + 1))
endef

check-scan-shift-faults: gate-tile-netlist
	$(call gate_models,$(GATE_BUILD)/tile.v,$(GATE_BUILD)/scan-faults/models)
	@echo "faults: clean tile netlist"
	@$(call scan_shift,tile,$(GATE_BUILD)/tile.v,,$(GATE_BUILD)/scan-faults/models,$(GATE_BUILD)/scan-faults/clean) \
	  > $(GATE_BUILD)/scan-faults/clean.log 2>&1; \
	echo "faults: clean tile netlist: $$(tail -1 $(GATE_BUILD)/scan-faults/clean.log)"; \
	grep -q ': PASS ' $(GATE_BUILD)/scan-faults/clean.log || { echo "faults: the clean tile netlist must pass first"; exit 1; }
	@failed=0; total=0; \
	$(call scan_fault,tile_chain_cut,is cut after); \
	$(call scan_fault,tile_flop_dropped,scan flops of dcg_tile are on no chain); \
	$(call scan_fault,tile_clock_inverted,chains shift wrong bits); \
	$(call scan_fault,tile_unparsed,cannot parse); \
	echo "faults: $$failed of $$total bad inputs not caught"; \
	test $$failed -eq 0

check-reset-x:
	@$(PYTHON) scripts/reset_x.py --sources $(RESET_RTL) --bench tb/dcg_reset_tb.sv --out $(GATE_BUILD)/reset

# The RTL is copied and damaged under build, since the check reads it as it stands.
check-reset-x-faults:
	@mkdir -p $(GATE_BUILD)/reset-faults
	@echo "faults: clean RTL"
	@$(PYTHON) scripts/reset_x.py --sources $(RESET_RTL) --bench tb/dcg_reset_tb.sv \
	  --out $(GATE_BUILD)/reset-faults/clean > $(GATE_BUILD)/reset-faults/clean.log 2>&1; \
	echo "faults: clean RTL: $$(tail -1 $(GATE_BUILD)/reset-faults/clean.log)"; \
	grep -q ': PASS ' $(GATE_BUILD)/reset-faults/clean.log || { echo "faults: the clean RTL must pass first"; exit 1; }
	@echo "faults: error_flag_no_reset"; \
	folder=$(GATE_BUILD)/reset-faults; \
	FAULT_SOURCE=rtl FAULT_OUTPUT=$$folder/rtl $(PYTHON) $(RESET_CASES)/error_flag_no_reset.py || exit 1; \
	$(PYTHON) scripts/reset_x.py --sources $(patsubst rtl/%,$(GATE_BUILD)/reset-faults/rtl/%,$(RESET_RTL)) \
	  --bench tb/dcg_reset_tb.sv --out $$folder/error_flag_no_reset > $$folder/error_flag_no_reset.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "faults: error_flag_no_reset: NOT CAUGHT, the check passed"; exit 1; fi; \
	grep -F -m 3 'unknown pslverr' $$folder/error_flag_no_reset.log \
	  || { echo "faults: error_flag_no_reset: failed without 'unknown pslverr'; see $$folder/error_flag_no_reset.log"; exit 1; }; \
	grep 'FAIL' $$folder/error_flag_no_reset.log; \
	if grep -q 'unknown pslverr' $$folder/clean.log; then echo "faults: error_flag_no_reset: the clean RTL gives it too"; exit 1; fi; \
	echo "faults: error_flag_no_reset: caught"

# Reset order of the handshake: a one-edge presetn pulse after an accumulator
# write, with the request toggle and the synchronized reset delayed into clk
RESET_ORDER = $(PYTHON) scripts/reset_order.py --bench tb/dcg_reset_order_tb.sv

# At the rated pclk period of 10 ns and at the shortest allowed, 7 ns, side by side
check-reset-order:
	@$(RESET_ORDER) --sources $(RESET_RTL) --pclk-ns 7 --out $(GATE_BUILD)/reset-order-7ns \
	  > $(GATE_BUILD)/reset-order-7ns.log 2>&1 & short=$$!; \
	$(RESET_ORDER) --sources $(RESET_RTL) --pclk-ns 10 --out $(GATE_BUILD)/reset-order-10ns; status=$$?; \
	wait $$short; short_status=$$?; \
	cat $(GATE_BUILD)/reset-order-7ns.log; \
	test $$status -eq 0 && test $$short_status -eq 0

# The clean RTL and the damaged copies run side by side. clk_end_no_clear_wait
# is the clk end as it was before it waited for the request toggle's reset
# value; clk_end_access_reset_one is the mutant that sign-off's mutant check
# draws in the clk end and that its bench does not show. Each must break the
# rule that the clk end does not act without a new request.
RESET_ORDER_FAULTS = clk_end_no_clear_wait clk_end_access_reset_one

check-reset-order-faults:
	@mkdir -p $(GATE_BUILD)/reset-order-faults
	@folder=$(GATE_BUILD)/reset-order-faults; \
	$(RESET_ORDER) --sources $(RESET_RTL) --out $$folder/clean > $$folder/clean.log 2>&1 & clean=$$!; \
	pids=""; \
	for case in $(RESET_ORDER_FAULTS); do \
	  FAULT_SOURCE=rtl FAULT_OUTPUT=$$folder/$$case-rtl $(PYTHON) $(RESET_CASES)/$$case.py || exit 1; \
	  { $(RESET_ORDER) --sources $(patsubst rtl/%,$$folder/$$case-rtl/%,$(RESET_RTL)) \
	    --out $$folder/$$case > $$folder/$$case.log 2>&1; echo $$? > $$folder/$$case.status; } & pids="$$pids $$!"; \
	done; \
	wait $$clean; clean_status=$$?; \
	for pid in $$pids; do wait $$pid; done; \
	echo "faults: clean RTL: $$(tail -1 $$folder/clean.log)"; \
	test $$clean_status -eq 0 && grep -q ': PASS ' $$folder/clean.log || { echo "faults: the clean RTL must pass first"; exit 1; }; \
	if grep -q 'with no new request' $$folder/clean.log; then echo "faults: the clean RTL acts with no new request"; exit 1; fi; \
	failed=0; \
	for case in $(RESET_ORDER_FAULTS); do \
	  echo "faults: $$case"; \
	  status=$$(cat $$folder/$$case.status 2>/dev/null); \
	  if [ -z "$$status" ]; then echo "faults: $$case: no status; see $$folder/$$case.log"; failed=$$((failed + 1)); \
	  elif [ "$$status" = 0 ]; then echo "faults: $$case: NOT CAUGHT, the check passed"; failed=$$((failed + 1)); \
	  elif grep -F -m 3 'with no new request' $$folder/$$case.log; then \
	    tail -1 $$folder/$$case.log; echo "faults: $$case: caught"; \
	  else echo "faults: $$case: failed without 'with no new request'; see $$folder/$$case.log"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "faults: $$failed of $(words $(RESET_ORDER_FAULTS)) bad inputs not caught"; exit 1; }
