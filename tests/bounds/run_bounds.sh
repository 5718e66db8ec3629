#!/usr/bin/env bash
# Re-alignment, stale-drop and held-gate bounds of the specification, measured on the RTL
set -euo pipefail

usage="usage: tests/bounds/run_bounds.sh [-p PATCH] [RTL_DIR]  (default rtl/; PATCH is applied to a copy,
and each tests/cases/bounds_*.patch must fail the check)"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/bounds}
runs=("realign_bound +seed=21" "stale_bound +seed=22" "realign_hold +seed=23")

fail() {
  echo "BOUNDS FAIL: $*"
  exit 1
}

patch_file=""
if [ "${1:-}" = "-p" ]; then
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  patch_file=$(realpath "$2")
  shift 2
fi
[ $# -le 1 ] || { echo "$usage"; exit 2; }
dut=$(realpath "${1:-$root/rtl}")
for tool in verilator make python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$root/design.json" ] || fail "design.json missing"
[ -f "$dut/hfb_pkg.sv" ] || fail "$dut/hfb_pkg.sv missing"
mkdir -p "$work"
label=$(basename "$dut")/

# A bad copy of the RTL, for showing that the check fails
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  command -v patch >/dev/null || fail "patch not found"
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$dut"/*.sv "$work/rtl/"
  patch -s -d "$work" -p1 <"$patch_file" || fail "$patch_file does not apply to $dut"
  dut=$work/rtl
  label="rtl/ with $(basename "$patch_file")"
fi

# Sources in the order of design.json, with the RTL taken from $dut
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
files=()
for file in "${rtl[@]}"; do
  [ -f "$dut/$(basename "$file")" ] || fail "$dut/$(basename "$file") missing"
  files+=("$dut/$(basename "$file")")
done
for file in "${bench[@]}"; do
  [ -f "$root/$file" ] || fail "$root/$file missing"
  files+=("$root/$file")
done

# Verilator as sign-off builds the bench, plus BOUNDS_PROBE. The testbench module compiles
# into one large C++ file, which takes about four minutes at -O1 on two cores and one at -O0,
# so it is built at -O0; the runs then take seconds.
rm -rf "$work/obj"
timeout 120 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DBOUNDS_PROBE --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module muriqui_hfb_tb -o bench --x-initial unique --x-assign unique --output-groups 2 \
  --output-split-cfuncs 1000 "-I$root/tb/models" "-I$root/tb" "-I$dut" "${files[@]}" >"$work/build.log" 2>&1 \
  || { grep -m5 '%Error' "$work/build.log" || tail -5 "$work/build.log"; fail "verilator did not build the bench, see $work/build.log"; }
MAKEFLAGS="" timeout 300 make -s -C "$work/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
  >"$work/compile.log" 2>&1 || { tail -5 "$work/compile.log"; fail "the bench did not compile, see $work/compile.log"; }
[ -x "$work/obj/bench" ] || fail "no bench program in $work/obj"

# Runs from the project root, as sign-off starts them
failed=()
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$work/$name.log
  status=0
  (cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 "+test=$name" ${run#* } +period_ns=12.8; exit $?) \
    >"$log" 2>&1 || status=$?
  grep '^BOUND' "$log" | grep -v ' ns into a cycle: ' || true
  grep '^ERROR' "$log" | head -12 || true
  if [ "$status" -eq 124 ]; then
    failed+=("$name timed out")
  elif ! tail -n 20 "$log" | grep -q '^BENCH PASS$' || grep -q '^BENCH FAIL' "$log"; then
    failed+=("$name (exit $status, see $log)")
  fi
done

[ ${#failed[@]} -eq 0 ] || fail "${failed[*]} on $label"
echo "BOUNDS PASS: re-alignment, stale-drop and held-gate bounds met on $label"
