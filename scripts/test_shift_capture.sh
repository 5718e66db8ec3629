#!/usr/bin/env bash
# CI step for the shift-capture proof on a database: it passes under constraints/shift.sdc
# and fails, for the reason it exists, on tests/cases/shift_scan_en_low.sdc
set -u
cd "$(dirname "$0")/.." || exit 1
odb=${1:?usage: test_shift_capture.sh DATABASE}
bash scripts/run_shift_capture.sh "$odb" || exit 1
bad=$(SDC=$PWD/tests/cases/shift_scan_en_low.sdc bash scripts/run_shift_capture.sh "$odb")
code=$?
echo "$bad"
if [ $code -eq 0 ] || ! grep -q '^SHIFT CAPTURE FAIL: .* scan flops can capture D in mode shift$' <<<"$bad"; then
  echo "the check did not fail on tests/cases/shift_scan_en_low.sdc"
  exit 1
fi
echo "the check fails on tests/cases/shift_scan_en_low.sdc, as it must"
