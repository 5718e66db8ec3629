#!/usr/bin/env bash
# Clock-tree slew of the final layout at each corner and in each mode
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
odb=${ODB:-$build/final/muriqui_hfb.odb}
# ESTIMATE=1 judges a database before routing (ODB=build/cts_tree.odb) on the flow's wire model
estimate=${ESTIMATE:-0}
status=0

for corner in ss_100C_1v60 ff_n40C_1v95; do
  spef=$build/views/muriqui_hfb_$corner.spef
  for mode in func shift; do
    log=$build/logs/clock_slew_${corner}_$mode.log
    if [ "$estimate" = 1 ]; then
      spef=estimate
      log=$build/logs/clock_slew_${corner}_${mode}_estimate.log
      [ -s "$odb" ] || { echo "CLOCK SLEW FAIL: $odb not found"; status=1; continue; }
    elif [ ! -s "$odb" ] || [ ! -s "$spef" ]; then
      echo "CLOCK SLEW FAIL: $odb or $spef not found"
      status=1
      continue
    fi
    mkdir -p "$build/logs"
    CORNER=$corner MODE=$mode SPEF=$spef ODB=$odb "$openroad" -no_init -no_splash -exit scripts/clock_slew.tcl > "$log" 2>&1
    code=$?
    grep -E '^(corner|over|CLOCK SLEW)' "$log"

    # A session that stops early prints no verdict, so only an explicit pass counts
    if [ $code -ne 0 ] || ! grep -q '^CLOCK SLEW PASS' "$log"; then
      echo "CLOCK SLEW FAIL: $corner $mode (exit $code, see $log)"
      status=1
    fi
  done
done

exit $status
