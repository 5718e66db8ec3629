#!/usr/bin/env bash
# The alignment check must fail on each bad clock_reset in tests/cases, for its own reason
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/alignment_cases}
status=0

# patch and the first error it must raise
cases=(
  "alignment_hold_unmasked.patch|a divided clock rose at clk_line edge"
  "alignment_no_test_force.patch|in capture: clk_mem 0"
  "alignment_mem_gate_open.patch|mem_divide was 0 before a clk_line edge at which clk_mem rose"
)

for entry in "${cases[@]}"; do
  patch_name=${entry%%|*}
  expected=${entry#*|}
  output=$(WORK=$work/${patch_name%.patch} bash "$root/scripts/run_alignment.sh" -p "$root/tests/cases/$patch_name" 2>&1)
  code=$?
  if [ $code -ne 0 ] && grep -q "^ALIGNMENT FAIL: ALIGNMENT FAIL" <<<"$output" && grep -qF "$expected" <<<"$output"; then
    echo "fails as it must on $patch_name: $(grep -m1 -F "$expected" <<<"$output")"
  else
    echo "ALIGNMENT CASES FAIL: the check did not fail on $patch_name with '$expected'"
    status=1
  fi
done
exit $status
