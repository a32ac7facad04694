#!/bin/bash
# dcg post-route ECO: run the route session (eco_route.tcl) until it ends
#
# usage: eco_route.sh BUILD TCL COMMAND...
# COMMAND is the OpenROAD command line with its environment (VAR=value words,
# then openroad and its options); each session gets -log and TCL after it.
# A session that stops with DRT-1231 (a pin without an access point) is run
# again from the same database, with that pin's cell unrouted too, as a new
# session; any other stop, or a pin named twice, ends the stage with the
# session's status. At most four sessions run.
set -u
build=$1
tcl=$2
shift 2
pins=$build/reports/5_eco_unroute.pins
mkdir -p "$build/reports" "$build/logs"
: > "$pins"
for session in 1 2 3 4; do
  log=$build/logs/5_eco_route_$session.log
  ECO_UNROUTE_PINS=$pins env "$@" -log "$log" "$tcl"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "eco_route: session $session stopped (status $status) without DRT-1231; see $log"
    exit $status
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "eco_route: session $session stopped again on $pin, already unrouted"
    exit $status
  fi
  echo "eco_route: session $session stopped on $pin without an access point; a new session unroutes its cell"
  printf '%s\n' "$pin" >> "$pins"
done
echo "eco_route: four sessions stopped on pins without access points"
exit 1
