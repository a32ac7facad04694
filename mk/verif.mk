# Reference model and testbench

PYTHON ?= python3
VERIF_BUILD ?= build/verif
VERIF_THREADS ?= 4
VERIF_RUNS ?= workload reset_clk reset_apb bursts masks converge freeze history apb
VERIF_RTL ?= $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)
VERIF_BENCH = $(VERIF_BUILD)/obj/Vdcg_tb

.PHONY: vectors bench bench-build model-taps

# Expected data at the TAPS of dcg_pkg
vectors:
	rm -rf tb/vectors
	$(PYTHON) model/vectors.py --out tb/vectors

bench-build:
	@test -n "$(VERIF_RTL)" || { echo "bench: no RTL files"; exit 1; }
	mkdir -p $(VERIF_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(VERIF_THREADS) \
	  -Mdir $(VERIF_BUILD)/obj --top-module dcg_tb \
	  $(VERIF_RTL) tb/cells/ICGx1_ASAP7_75t_L.v tb/dcg_tb.sv > $(VERIF_BUILD)/build.log 2>&1 \
	  || { tail -40 $(VERIF_BUILD)/build.log; exit 1; }

# Run every run; a run passes when the bench's last line is BENCH PASS
bench: vectors bench-build
	@failed=0; \
	for run in $(VERIF_RUNS); do \
	  echo "bench: $$run"; \
	  began=$$(date +%s%N); \
	  $(VERIF_BENCH) +test=$$run +period_ns=1.0 2>&1 | tee $(VERIF_BUILD)/$$run.log | grep -v '^  \|^- '; \
	  milliseconds=$$(( ($$(date +%s%N) - began) / 1000000 )); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^\[' $(VERIF_BUILD)/$$run.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '%Error' $(VERIF_BUILD)/$$run.log; then \
	    echo "bench: $$run passed in $$milliseconds ms"; \
	  else \
	    echo "bench: $$run FAILED in $$milliseconds ms, see $(VERIF_BUILD)/$$run.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed of $(words $(VERIF_RUNS)) runs failed"; \
	test $$failed -eq 0

# The model and its scenarios at every allowed TAPS
model-taps:
	@for taps in 3 4 5; do \
	  echo "model: TAPS $$taps"; \
	  $(PYTHON) model/vectors.py --taps $$taps --out $(VERIF_BUILD)/taps$$taps || exit 1; \
	done
