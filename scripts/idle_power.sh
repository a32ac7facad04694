#!/usr/bin/env bash
# Idle power ratio

set -u -o pipefail

# Activity comes from a gate-level simulation of the netlists rather than from RTL activity read onto them, so that
# every cell, clock buffer and gate toggles as it did while the bench checks each code, for minutes of run time. The
# simulation has no delays, so glitch power is left out.

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
level=${POWER_LEVEL:-top}
build=${POWER_BUILD:-build/power}/$level
threads=${POWER_THREADS:-3}
timeout_seconds=${POWER_TIMEOUT:-5400}
limit=${POWER_LIMIT_PCT:-15}
require_met=${POWER_REQUIRE_MET:-0}
deadline=$((SECONDS + timeout_seconds))

say() { echo "power: $*"; }
fail() { echo "power: FAIL $*"; exit 1; }

# Run a step with what is left of the time allowed, and name it when it fails or runs out
run_step() {
  local label=$1 log=$2
  shift 2
  local left=$((deadline - SECONDS))
  [ $left -gt 0 ] || fail "timed out after $timeout_seconds s, before $label"
  timeout $left "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "timed out after $timeout_seconds s in $label; see $log"
  [ $status -eq 0 ] || { tail -15 "$log"; fail "$label failed; see $log"; }
}

readable() { [ -n "$1" ] && [ -r "$1" ] || fail "cannot read $2 '$1'"; }

# Check the tools and inputs
[ "$level" = tile ] || [ "$level" = top ] || fail "POWER_LEVEL is '$level', expected tile or top"
for tool in verilator openroad sta python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || fail "FLOW_HOME '${FLOW_HOME:-}' has no ASAP7 platform"
readable "${POWER_TILE_DB:-}" "the tile database POWER_TILE_DB"
readable "${POWER_TILE_SPEF:-}" "the tile parasitics POWER_TILE_SPEF"
if [ "$level" = top ]; then
  readable "${POWER_TOP_DB:-}" "the top database POWER_TOP_DB"
  readable "${POWER_TOP_SPEF:-}" "the top parasitics POWER_TOP_SPEF"
fi
mkdir -p "$build" || fail "cannot make $build"
say "$level level in $build, at most $threads threads, $timeout_seconds s"

# Read the windows from a given bench log first, so that a bad one stops the run at once
windows=""
if [ -n "${POWER_BENCH_LOG:-}" ]; then
  windows=$(python3 "$root/scripts/power_activity.py" windows "$POWER_BENCH_LOG") || { echo "$windows"; exit 1; }
  say "windows from $POWER_BENCH_LOG: $windows"
fi

# Write the netlists without physical cells
say "netlist of the tile from $POWER_TILE_DB"
run_step "the tile netlist" "$build/netlist_tile.log" env POWER_DB="$POWER_TILE_DB" \
  POWER_NETLIST="$build/dcg_tile.v" openroad -no_init -no_splash -exit -threads 1 "$root/scripts/power_netlist.tcl"
if [ "$level" = top ]; then
  say "netlist of the top from $POWER_TOP_DB"
  run_step "the top netlist" "$build/netlist_top.log" env POWER_DB="$POWER_TOP_DB" \
    POWER_NETLIST="$build/dcg.v" openroad -no_init -no_splash -exit -threads 1 "$root/scripts/power_netlist.tcl"
fi

# Take the activity of both windows from the gate-level bench, unless given
if [ -n "${POWER_FULL_SAIF:-}" ] || [ -n "${POWER_IDLE_SAIF:-}" ]; then
  readable "${POWER_FULL_SAIF:-}" "the full-load activity POWER_FULL_SAIF"
  readable "${POWER_IDLE_SAIF:-}" "the idle activity POWER_IDLE_SAIF"
  full_saif=$POWER_FULL_SAIF
  idle_saif=$POWER_IDLE_SAIF
  say "activity given: $full_saif and $idle_saif"
else
  # Write cell models from the TT libraries
  libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null)
  [ $(echo "$libraries" | wc -w) -eq 10 ] || fail "expected 10 TT libraries of the L and SL thresholds, found: $libraries"
  run_step "the cell models" "$build/cells.log" python3 "$root/scripts/power_cells.py" --out "$build/cells.v" $libraries
  grep '^power_cells' "$build/cells.log"

  # Build the bench on the netlists. The tile level keeps the top's RTL around the tile netlists.
  sources="$root/rtl/common/dcg_pkg.sv $build/cells.v $root/tb/cells/ICGx1_ASAP7_75t_L.v $build/dcg_tile.v"
  if [ "$level" = top ]; then
    sources="$sources $build/dcg.v"
  else
    sources="$sources $(ls $root/rtl/common/dcg_sync.sv $root/rtl/common/dcg_clock_gate.sv $root/rtl/top/*.sv)"
  fi
  sources="$sources $root/tb/dcg_tb.sv $root/tb/dcg_power_tb.sv"
  verilator_flags="--binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style"
  inputs=$( (echo "$verilator_flags"; cat $sources) | sha256sum | cut -c1-64)
  bench=$build/obj/Vdcg_power_tb
  if [ -x "$bench" ] && [ "$(cat "$build/obj/inputs.sha256" 2>/dev/null)" = "$inputs" ]; then
    say "gate-level bench unchanged, kept"
  else
    say "building the gate-level bench (about 20 minutes on 3 threads)"
    rm -rf "$build/obj"
    run_step "the bench build" "$build/build.log" verilator $verilator_flags -j $threads -Mdir "$build/obj" \
      --top-module dcg_power_tb $sources
    echo "$inputs" > "$build/obj/inputs.sha256"
  fi

  # Run the workload to its end, which the bench checks, first when it gives the windows
  if [ -z "$windows" ]; then
    say "running the workload on the netlists"
    run_step "the bench run" "$build/workload.log" "$bench" +test=workload +period_ns=1.0
    windows=$(python3 "$root/scripts/power_activity.py" windows "$build/workload.log") || { echo "$windows"; exit 1; }
    say "windows from the gate-level run: $windows"
    runs=""
  else
    runs="workload"
  fi
  read full_start full_end idle_start idle_end <<< "$windows"
  bounds="$full_start $full_end $idle_start $idle_end"

  # Run to each window bound, one thread a run. Verilator's SAIF counts from time 0 and cannot start at a window's
  # edge, so each bound gets a run of its own and a window is the difference of two.
  running=0
  for run in $runs $bounds; do
    if [ $running -ge $threads ]; then
      wait -n || exit 1
      running=$((running - 1))
    fi
    if [ $run = workload ]; then
      say "running the workload on the netlists"
      run_step "the bench run" "$build/workload.log" "$bench" +test=workload +period_ns=1.0 &
    else
      say "activity from 0 to $run ns"
      run_step "the activity run to $run ns" "$build/activity_$run.log" "$bench" +test=workload +period_ns=1.0 \
        +saif="$build/activity_$run.saif" +stop_ns=$run &
    fi
    running=$((running + 1))
  done
  while [ $running -gt 0 ]; do
    wait -n || exit 1
    running=$((running - 1))
  done

  # Check the codes of every run
  grep -q '^BENCH PASS$' "$build/workload.log" && ! grep -q '%Error\|MISMATCH' "$build/workload.log" \
    || fail "the gate-level bench failed; see $build/workload.log"
  for bound in $bounds; do
    grep -q "^POWER STOP $bound ns" "$build/activity_$bound.log" && ! grep -q 'MISMATCH' "$build/activity_$bound.log" \
      || fail "the activity run to $bound ns did not reach its end cleanly; see $build/activity_$bound.log"
  done
  say "gate-level bench passed"

  # Subtract the activity at each window's start from that at its end
  if [ "$level" = top ]; then
    scope="dcg_power_tb/bench/dut"
    design=dcg
  else
    scope="dcg_power_tb/bench/dut/g_phase[0]/u_tile"
    design=dcg_tile
  fi
  full_saif=$build/full.saif
  idle_saif=$build/idle.saif
  run_step "the full-load window" "$build/full_window.log" python3 "$root/scripts/power_activity.py" difference \
    --start "$build/activity_$full_start.saif" --end "$build/activity_$full_end.saif" \
    --scope "$scope" --root $design --out "$full_saif"
  cat "$build/full_window.log"
  run_step "the idle window" "$build/idle_window.log" python3 "$root/scripts/power_activity.py" difference \
    --start "$build/activity_$idle_start.saif" --end "$build/activity_$idle_end.saif" \
    --scope "$scope" --root $design --out "$idle_saif"
  cat "$build/idle_window.log"
fi

# Check that each window's activity toggles
for saif in "$full_saif" "$idle_saif"; do
  run_step "the check of $saif" "$build/check.log" python3 "$root/scripts/power_activity.py" check "$saif"
  cat "$build/check.log"
done

# Measure both windows at TT with the parasitics
say "power at TT"
run_step "the power report" "$build/report.log" env POWER_LEVEL=$level POWER_TILE_NETLIST="$build/dcg_tile.v" \
  POWER_TOP_NETLIST="$build/dcg.v" POWER_TILE_SPEF="$POWER_TILE_SPEF" POWER_TOP_SPEF="${POWER_TOP_SPEF:-}" \
  POWER_FULL_SAIF="$full_saif" POWER_IDLE_SAIF="$idle_saif" POWER_LIMIT_PCT=$limit \
  sta -no_splash -threads 1 -exit "$root/scripts/power_report.tcl"
grep '^power_report: .*window\|^power_report: FIGURE' "$build/report.log"
ratio_line=$(grep '^power_report: FIGURE idle_power_ratio_pct ' "$build/report.log") \
  || fail "no ratio in $build/report.log"

# Judge the ratio only when asked
if echo "$ratio_line" | grep -q MISSED && [ "$require_met" = 1 ]; then
  fail "the idle power ratio is over $limit%"
fi
say "done"
