#!/usr/bin/env bash
# Balance stage (flow/balance.tcl): extraction at ss, delay cells ahead of register clock
# pins that exchange with another domain, then detailed routing with the skew session's
# settings and the ECO's retry on DRT-1231 stops (flow/eco.sh).
# usage: BUILD=FOLDER flow/balance.sh INPUT_DATABASE
set -euo pipefail
input=$1
run="${OPENROAD:-openroad} -no_init -no_splash -exit"
logs=$BUILD/logs
rm -f "$BUILD/eco_skew_edit.odb" "$BUILD/eco_skew_antenna.done" "$BUILD/eco_skew.odb"
ECO_SESSION=skew ECO_INPUT=$input $run -log "$logs/extract_balance.log" flow/extract.tcl
ECO_INPUT=$input $run -log "$logs/balance.log" flow/balance.tcl
# balance.tcl writes the stage's database itself when nothing changed
if [ -s "$BUILD/eco_skew.odb" ]; then
  exit 0
fi
for attempt in 1 2 3 4 5 6 7 8; do
  status=0
  ECO_SESSION=skew $run -log "$logs/balance_route_$attempt.log" flow/eco_route.tcl || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    echo "balance: routing failed (exit $status)" >&2
    exit $status
  fi
done
echo "balance: routing stopped on pins without an access point eight times" >&2
exit 1
