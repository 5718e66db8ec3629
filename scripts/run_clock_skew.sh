#!/usr/bin/env bash
# Clock insertion and skew of the final layout, one openroad session per corner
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
  log=$build/logs/clock_skew_$corner.log
  files=("$odb" "$spef")
  if [ "$estimate" = 1 ]; then
    spef=estimate
    log=$build/logs/clock_skew_${corner}_estimate.log
    files=("$odb")
  fi
  missing=0
  for file in "${files[@]}"; do
    if [ ! -s "$file" ]; then
      echo "CLOCK SKEW FAIL: $file not found"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    status=1
    continue
  fi

  mkdir -p "$build/logs"
  CORNER=$corner SPEF=$spef ODB=$odb "$openroad" -no_init -no_splash -exit scripts/clock_skew.tcl > "$log" 2>&1
  code=$?
  grep -E '^(corner|domain|clk_|pairs|group|accept|CLOCK SKEW)' "$log"

  # A session that stops early prints no verdict, so only an explicit pass counts
  if [ $code -ne 0 ] || ! grep -q '^CLOCK SKEW PASS' "$log"; then
    echo "CLOCK SKEW FAIL: $corner (exit $code, see $log)"
    status=1
  fi
done

exit $status
