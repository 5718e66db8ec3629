#!/usr/bin/env bash
# Reroute stage: nets whose guides cross a macro (flow/reroute.tcl), then detailed routing
# (flow/reroute_route.tcl) with the ECO's retry on DRT-1231 stops (flow/eco.sh).
set -euo pipefail
run="${OPENROAD:-openroad} -no_init -no_splash -exit"
logs=$BUILD/logs
$run -log "$logs/reroute.log" flow/reroute.tcl
# reroute.tcl writes the final database itself when no net crosses a macro
if [ -s "$BUILD/reroute.odb" ]; then
  exit 0
fi
for attempt in 1 2 3 4 5 6 7 8; do
  status=0
  $run -log "$logs/reroute_route_$attempt.log" flow/reroute_route.tcl || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    echo "reroute: routing failed (exit $status)" >&2
    exit $status
  fi
done
echo "reroute: routing stopped on pins without an access point eight times" >&2
exit 1
