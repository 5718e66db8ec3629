#!/usr/bin/env bash
# Port tests of response data, short gate lists, starts in a re-alignment, drop order, OVERRUN, long
# frames under short entries and releases at a gate opening, and the bad cases of the bench's own runs
set -euo pipefail

usage="usage: tests/ports/run_ports.sh [-p PATCH] [--bad-cases] [RTL_DIR]  (default rtl/; PATCH is applied to a
copy; with --bad-cases each tests/cases/ports_TEST.patch is applied in turn and must make its own test fail,
and so must each tests/cases/bench_*.patch the sign-off bench run given for it)"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/ports}
runs=("resp_stall +seed=31" "short_list +seed=32" "load_due +seed=33" "limit_order +seed=34" "overrun_pair +seed=35"
  "long_short_list +seed=36" "opening_release +seed=37")

# Survivors of sign-off's mutant draw, emulated in the RTL, and the sign-off run that catches each
bench_cases=("bench_release_order_bit2_leaf:traffic +seed=9" "bench_release_order_bit2_group:traffic +seed=9")

fail() {
  echo "PORTS FAIL: $*"
  exit 1
}

patch_file=""
bad_cases=0
while [ $# -gt 0 ]; do
  case "$1" in
    -p)
      [ $# -ge 2 ] || { echo "$usage"; exit 2; }
      patch_file=$(realpath "$2")
      shift 2
      ;;
    --bad-cases)
      bad_cases=1
      shift
      ;;
    -*)
      echo "$usage"
      exit 2
      ;;
    *)
      break
      ;;
  esac
done
[ $# -le 1 ] || { echo "$usage"; exit 2; }
[ -z "$patch_file" ] || [ $bad_cases -eq 0 ] || { echo "$usage"; exit 2; }
dut=$(realpath "${1:-$root/rtl}")
for tool in verilator make python3 timeout patch; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$root/design.json" ] || fail "design.json missing"
[ -f "$dut/hfb_pkg.sv" ] || fail "$dut/hfb_pkg.sv missing"
mkdir -p "$work"

# Sources in the order of design.json
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "no sources in design.json"

# Copy of the RTL in $2/rtl with patch $3 applied
patched_copy() {
  local from=$1 dir=$2 patch_path=$3
  [ -f "$patch_path" ] || fail "$patch_path not found"
  rm -rf "$dir/rtl"
  mkdir -p "$dir/rtl"
  cp "$from"/*.sv "$dir/rtl/"
  patch -s -d "$dir" -p1 <"$patch_path" || fail "$patch_path does not apply to $from"
}

# Verilator as sign-off builds the bench, at -O0 as tests/bounds/run_bounds.sh does. The port
# tests judge the ports only, so BOUNDS_PROBE stays undefined.
build_bench() {
  local source=$1 dir=$2 files=() file
  for file in "${rtl[@]}"; do
    [ -f "$source/$(basename "$file")" ] || fail "$source/$(basename "$file") missing"
    files+=("$source/$(basename "$file")")
  done
  for file in "${bench[@]}"; do
    [ -f "$root/$file" ] || fail "$root/$file missing"
    files+=("$root/$file")
  done
  rm -rf "$dir/obj"
  timeout 120 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" --cc --main --exe \
    --prefix Vbench --top-module muriqui_hfb_tb -o bench --x-initial unique --x-assign unique --output-groups 2 \
    --output-split-cfuncs 1000 "-I$root/tb/models" "-I$root/tb" "-I$source" "${files[@]}" >"$dir/build.log" 2>&1 \
    || { grep -m5 '%Error' "$dir/build.log" || tail -5 "$dir/build.log"; fail "verilator did not build the bench, see $dir/build.log"; }
  MAKEFLAGS="" timeout 300 make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
    >"$dir/compile.log" 2>&1 || { tail -5 "$dir/compile.log"; fail "the bench did not compile, see $dir/compile.log"; }
  [ -x "$dir/obj/bench" ] || fail "no bench program in $dir/obj"
}

# One run from the project root, as sign-off starts them. Sets outcome to pass, fail (the bench's
# own verdict) or broken (time-out, crash or no verdict), and detail to a line that says why.
run_test() {
  local dir=$1 run=$2 name log status=0
  name=${run%% *}
  log=$dir/$name.log
  (cd "$root" && timeout 300 "$dir/obj/bench" +verilator+seed+1 "+test=$name" ${run#* } +period_ns=12.8; exit $?) \
    >"$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    outcome=broken
    detail="timed out after 300 s, see $log"
  elif [ "$status" -eq 0 ] && tail -n 20 "$log" | grep -q '^BENCH PASS$' && ! grep -q '^BENCH FAIL' "$log"; then
    outcome=pass
    detail=""
  elif grep -q '^BENCH FAIL' "$log" && grep -q '^ERROR' "$log"; then
    outcome=fail
    detail="$(grep -m1 '^ERROR' "$log"), see $log"
  else
    outcome=broken
    detail="exit $status without a verdict, see $log"
  fi
}

# Each bad case must fail its own test by the bench's checks
if [ $bad_cases -eq 1 ]; then
  missed=0
  for run in "${runs[@]}"; do
    name=${run%% *}
    case_dir=$work/cases/$name
    mkdir -p "$case_dir"
    patched_copy "$dut" "$case_dir" "$root/tests/cases/ports_$name.patch"
    build_bench "$case_dir/rtl" "$case_dir"
    run_test "$case_dir" "$run"
    if [ "$outcome" = fail ]; then
      echo "FAILS AS IT MUST $name on ports_$name.patch: $detail"
    else
      echo "NOT CAUGHT $name on ports_$name.patch: ${detail:-the test passed}"
      missed=1
    fi
  done
  for bench_case in "${bench_cases[@]}"; do
    name=${bench_case%%:*}
    run=${bench_case#*:}
    case_dir=$work/cases/$name
    mkdir -p "$case_dir"
    patched_copy "$dut" "$case_dir" "$root/tests/cases/$name.patch"
    build_bench "$case_dir/rtl" "$case_dir"
    run_test "$case_dir" "$run"
    if [ "$outcome" = fail ]; then
      echo "FAILS AS IT MUST ${run%% *} on $name.patch: $detail"
    else
      echo "NOT CAUGHT ${run%% *} on $name.patch: ${detail:-the test passed}"
      missed=1
    fi
  done
  [ $missed -eq 0 ] || fail "a bad case did not fail its test"
  echo "PORTS BAD CASES PASS: each patch fails its own test"
  exit 0
fi

label=$(basename "$dut")/
if [ -n "$patch_file" ]; then
  patched_copy "$dut" "$work" "$patch_file"
  dut=$work/rtl
  label="$label with $(basename "$patch_file")"
fi
build_bench "$dut" "$work"

failed=0
for run in "${runs[@]}"; do
  name=${run%% *}
  run_test "$work" "$run"
  if [ "$outcome" = pass ]; then
    echo "PASS $name"
  else
    echo "FAIL $name: $detail"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "on $label"
echo "PORTS PASS: the ${#runs[@]} port tests pass on $label"
