#!/usr/bin/env bash
# The proof behind mode shift's false path to the scan flops' D pins, on a database
# (default: the final one). SDC= names other constraints, as tests/cases does.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${BUILD:-build}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export ODB=${1:-$build/final/muriqui_hfb.odb}
mkdir -p "$build/logs"
log=$build/logs/shift_capture.log
"${OPENROAD:-openroad}" -no_init -no_splash -exit scripts/shift_capture.tcl > "$log" 2>&1
code=$?
grep -E '^(sky130|SHIFT CAPTURE|[0-9]+ scan flops)' "$log"
# A session that stops early prints no verdict, so only an explicit pass counts
if [ $code -ne 0 ] || ! grep -q '^SHIFT CAPTURE PASS' "$log"; then
  echo "SHIFT CAPTURE FAIL (exit $code, see $log)"
  exit 1
fi
