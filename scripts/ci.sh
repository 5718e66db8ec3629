#!/usr/bin/env bash
# Runs each CI step, prints its result, and ends with the pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $log_dir/$name.log)"
    tail -n 30 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

for spec in "$@"; do
  name=${spec%%=*}
  command=${spec#*=}
  step "$name" bash -c "$command"
done

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
