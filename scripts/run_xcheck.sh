#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset
set -euo pipefail

usage="usage: scripts/run_xcheck.sh [RTL_DIR | NETLIST.v]  (default rtl/)"
root=$(cd "$(dirname "$0")/.." && pwd)
dut=${1:-$root/rtl}
work=${WORK:-$root/build/checks/xcheck}
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

[ $# -le 1 ] || { echo "$usage"; exit 2; }
[ "$dut" != "-h" ] && [ "$dut" != "--help" ] || { echo "$usage"; exit 0; }
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"

# DUT files
models=("$root/tb/models/sram_2kbyte.sv" "$root/tb/models/sram_1kbyte.sv")
if [ -d "$dut" ]; then
  [ -f "$dut/hfb_pkg.sv" ] || fail "$dut/hfb_pkg.sv missing"
  mapfile -t units < <(ls "$dut"/*.sv | grep -v '/hfb_pkg\.sv$')
  files=("$dut/hfb_pkg.sv" "${units[@]}" "$root/tb/models/kit_cells.sv" "${models[@]}")
  defines=()
elif [ -f "$dut" ]; then
  [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
  files=("$dut" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}")
  defines=(-DFUNCTIONAL "-DUNIT_DELAY=#1")
else
  echo "$usage"
  exit 2
fi

# compile and run
iverilog -g2012 "${defines[@]}" -s xcheck_tb -o "$work/xcheck.vvp" "$root/tests/xcheck/xcheck_tb.sv" \
  "${files[@]}" >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile errors, see $work/compile.log"; }
vvp -n "$work/xcheck.vvp" >"$work/sim.log" 2>&1 || true
grep '^ERROR\|^checked' "$work/sim.log" || true

grep -q '^XCHECK PASS$' "$work/sim.log" || fail "$(grep -m1 '^XCHECK FAIL' "$work/sim.log" || echo 'no result line'), see $work/sim.log"
echo "XCHECK PASS: ing_ready, eg_valid, eg_ctl and clk_ing_o known after reset on $(basename "$dut")"
