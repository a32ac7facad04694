#!/bin/bash
# dcg post-route ECO: run the route session (eco_route.tcl) until it ends
#
# usage: eco_route.sh BUILD TCL COMMAND...
# COMMAND is the OpenROAD command line with its environment (VAR=value words,
# then openroad and its options); each session gets -log and TCL after it.
# A session that stops with DRT-1231 (a pin without an access point) is run
# again from the same database, with that pin's cell unrouted too, as a new
# session; one that ends with markers other than those on M3 against a supply
# is run again with the signal nets of all its markers unrouted too (the list
# that eco_route.tcl writes). Any other stop, or a pin or net named twice,
# ends the stage with the session's status. At most four sessions run.
set -u
build=$1
tcl=$2
shift 2
pins=$build/reports/5_eco_unroute.pins
nets=$build/reports/5_eco_unroute.nets
markers=$build/reports/5_eco_marker.nets
mkdir -p "$build/reports" "$build/logs"
: > "$pins"
: > "$nets"
for session in 1 2 3 4; do
  log=$build/logs/5_eco_route_$session.log
  rm -f "$markers"
  ECO_SESSION=$session ECO_UNROUTE_PINS=$pins ECO_UNROUTE_NETS=$nets env "$@" -log "$log" "$tcl"
  status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    if ! grep -q 'eco_route: detailed routing ended with [0-9]* markers that are not on M3 against a supply' "$log"; then
      echo "eco_route: session $session stopped (status $status) without DRT-1231 or markers; see $log"
      exit $status
    fi
    if [ ! -s "$markers" ]; then
      echo "eco_route: session $session ended with markers but named no signal net of them; see $log"
      exit $status
    fi
    while IFS= read -r net; do
      if grep -qxF -- "$net" "$nets"; then
        echo "eco_route: session $session left a marker on $net again, already unrouted once"
        exit $status
      fi
    done < "$markers"
    echo "eco_route: session $session ended with markers on $(tr '\n' ' ' < "$markers"); a new session unroutes them"
    cat "$markers" >> "$nets"
    continue
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "eco_route: session $session stopped again on $pin, already unrouted"
    exit $status
  fi
  echo "eco_route: session $session stopped on $pin without an access point; a new session unroutes its cell"
  printf '%s\n' "$pin" >> "$pins"
done
echo "eco_route: four sessions stopped on pins without access points or with markers"
exit 1
