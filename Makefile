# Narcissus-DCG

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_COMMON = rtl/common/dcg_pkg.sv rtl/common/dcg_sync.sv rtl/common/dcg_clock_gate.sv
RTL_TILE = $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))

include $(sort $(wildcard mk/*.mk))

.PHONY: help lint ci signoff-early signoff-function signoff

help:
	@echo "make ci          what CI runs: lock, design, bench and mutants at both levels, the tile through placement, early sign-off"
	@echo "make lint        Verilator lint of both levels at TAPS 3, 4 and 5"
	@echo "make vectors     expected data from the reference model"
	@echo "make bench       the testbench on the RTL"
	@echo "make tile-place  the tile through placement; tile-abstract writes its views"
	@echo "make top-place   the top through placement; top-final takes it to GDS"
	@echo "make signoff     both levels from the sources to GDS, both sign-off runs and the project's own checks"

# Lint both levels at every allowed TAPS
lint:
	@for taps in 3 4 5; do \
	  mkdir -p build/lint/taps$$taps && \
	  sed "s/parameter int TAPS = [0-9]*;/parameter int TAPS = $$taps;/" rtl/common/dcg_pkg.sv > build/lint/taps$$taps/dcg_pkg.sv && \
	  echo "lint: TAPS = $$taps" && \
	  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dcg scripts/lint.vlt \
	    build/lint/taps$$taps/dcg_pkg.sv $(filter-out rtl/common/dcg_pkg.sv,$(RTL_COMMON)) $(RTL_TILE) $(RTL_TOP) tb/cells/ICGx1_ASAP7_75t_L.v || exit 1; \
	done
	@echo "lint: clean at TAPS 3, 4 and 5"

# Sign-off groups that need only the sources, at both levels
SIGNOFF_CI = lock,design,bench,coverage,mutants

signoff-function: vectors
	signoff run signoff/dcg_tile.toml -j 8 --only $(SIGNOFF_CI) --out build/signoff/ci-dcg_tile
	signoff run signoff/dcg.toml -j 8 --only $(SIGNOFF_CI) --out build/signoff/ci-dcg

# Constraints and taps of each level before routing
signoff-early: tile-place tile-abstract top-synth
	signoff run signoff/dcg_tile.toml -j 8 --early build/tile/3_place.odb --out build/signoff/early-dcg_tile
	signoff run signoff/dcg.toml -j 8 --early build/top/1_synth.v --out build/signoff/early-dcg

ci: CHECK_FAULT_LEVELS = tile
ci: lint signoff-function check-reset-x check-reset-x-faults check-reset-order-faults tile-place check-tile-floorplan check-floorplan-faults signoff-early
	@echo "ci: passed"

# Both levels to GDS, then both sign-off runs and the project's own checks
# The tile's views for the top come from its routed database. Every step runs
# even after a failure, so that one pass shows every open item, and the
# target fails at the end if any step did or any figure misses its limit. A
# top route with markers is kept, so that sign-off's drc reports them
# (TOP_ROUTE_ACCEPT_MARKERS, mk/top_route.mk).
# The whole pass takes about six hours, so the runs that can overlap do: the
# tile's sign-off run beside the top's first stages (at 4 threads it took
# 16 minutes, run tile-signoff-6, and so ends during the top's placement,
# an hour before the top's detailed route, which peaks near 30 GB and was
# killed once for memory with other runs beside it), and the project's checks
# beside the top's sign-off run. The top's run needs the tile's report, so it
# starts after both. The checks take the vectors written at the start
# (-o vectors), so that none rewrites them while a sign-off bench reads them.
SIGNOFF_SCRIPTS = check-scan-shift check-reset-x check-reset-order metrics-flat-timing metrics-clock metrics-slvt \
  metrics-utilization metrics-idle-power

signoff:
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory vectors
	$(MAKE) --no-print-directory tile-final
	@failed=""; rm -f build/signoff/dcg_tile.status build/signoff/dcg.status; \
	{ signoff run signoff/dcg_tile.toml -j 4 > build/signoff/dcg_tile.log 2>&1; echo $$? > build/signoff/dcg_tile.status; } & \
	tile_run=$$!; \
	$(MAKE) --no-print-directory top-final TOP_ROUTE_ACCEPT_MARKERS=1 || failed="$$failed top-final"; \
	wait $$tile_run; \
	cat build/signoff/dcg_tile.log; \
	test "$$(cat build/signoff/dcg_tile.status)" = 0 || failed="$$failed dcg_tile"; \
	{ signoff run signoff/dcg.toml -j 8 > build/signoff/dcg.log 2>&1; echo $$? > build/signoff/dcg.status; } & \
	top_run=$$!; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -o vectors $$script METRICS_REQUIRE_MET=1 POWER_REQUIRE_MET=1 || failed="$$failed $$script"; \
	done; \
	wait $$top_run; \
	cat build/signoff/dcg.log; \
	test "$$(cat build/signoff/dcg.status)" = 0 || failed="$$failed dcg"; \
	grep -h '^SIGNOFF' build/signoff/dcg_tile.log build/signoff/dcg.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
