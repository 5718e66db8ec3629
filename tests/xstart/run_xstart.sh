#!/usr/bin/env bash
# Four-state run from unknown registers: resets, frames and a domain reset in mid-traffic
set -euo pipefail

usage="usage: tests/xstart/run_xstart.sh [-p PATCH] [RTL_DIR]  (default rtl/; PATCH is applied to a copy,
and tests/cases/xstart_next_valid_no_reset.patch must fail the check)"
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK:-$root/build/checks/xstart}

fail() {
  echo "XSTART FAIL: $*"
  exit 1
}

patch_file=""
if [ "${1:-}" = "-p" ]; then
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  patch_file=$(realpath "$2")
  shift 2
fi
[ $# -le 1 ] || { echo "$usage"; exit 2; }
dut=${1:-$root/rtl}
command -v iverilog >/dev/null || fail "iverilog not found"
[ -f "$dut/hfb_pkg.sv" ] || fail "$dut/hfb_pkg.sv missing"
mkdir -p "$work"

# A bad copy of the RTL, for showing that the check fails
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "$patch_file not found"
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$dut"/*.sv "$work/rtl/"
  patch -s -d "$work" -p1 <"$patch_file" || fail "$patch_file does not apply to $dut"
  dut=$work/rtl
fi

mapfile -t units < <(ls "$dut"/*.sv | grep -v '/hfb_pkg\.sv$')
files=("$dut/hfb_pkg.sv" "${units[@]}" "$root/tb/models/kit_cells.sv" "$root/tb/models/sram_2kbyte.sv"
  "$root/tb/models/sram_1kbyte.sv")
iverilog -g2012 -s xstart_tb -o "$work/xstart.vvp" "$root/tests/xstart/xstart_tb.sv" "${files[@]}" \
  >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile errors, see $work/compile.log"; }
vvp -n "$work/xstart.vvp" >"$work/sim.log" 2>&1 || true
grep '^ERROR\|egress words' "$work/sim.log" || true

grep -q '^XSTART PASS$' "$work/sim.log" || fail "$(grep -m1 '^XSTART FAIL' "$work/sim.log" || echo 'no result line'), see $work/sim.log"
echo "XSTART PASS: no unknown output and every frame through from an unknown start on $(basename "$dut")"
