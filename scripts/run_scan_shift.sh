#!/usr/bin/env bash
# Scan shift through every chain of the scanned netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/run_scan_shift.sh [NETLIST.v]  (default build/final/muriqui_hfb.v)"
netlist=${1:-$root/build/final/muriqui_hfb.v}
work=${WORK:-$root/build/checks/scan_shift}
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ $# -le 1 ] || { echo "$usage"; exit 2; }
[ "$netlist" != "-h" ] && [ "$netlist" != "--help" ] || { echo "$usage"; exit 0; }
command -v iverilog >/dev/null || fail "iverilog not found"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
mkdir -p "$work"

# The chains are balanced, so a chain over twice the mean length counts as broken.
# Icarus took 16 minutes for 18,000 scan flip-flops in 68,000 cells.
scan_cells=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+\s' "$netlist" || true)
[ "$scan_cells" -gt 0 ] || fail "no scan flip-flops in $netlist"
max_length=${MAX_LENGTH:-$(((scan_cells + 7) / 8 * 2 + 16))}

# compile and run
iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=#1" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/tb/models/sram_2kbyte.sv" "$root/tb/models/sram_1kbyte.sv" \
  >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile errors, see $work/compile.log"; }
vvp -n "$work/scan_shift.vvp" "+max_length=$max_length" >"$work/sim.log" 2>&1 || true
grep -v 'finish called\|^SCAN SHIFT' "$work/sim.log" || true

grep -q '^SCAN SHIFT PASS$' "$work/sim.log" || fail "$(grep -m1 '^SCAN SHIFT FAIL' "$work/sim.log" || echo 'no result line'), see $work/sim.log"
on_chains=$(sed -n 's/^scan cells on chains //p' "$work/sim.log")
[ "$on_chains" = "$scan_cells" ] || fail "$scan_cells scan flip-flops in the netlist but $on_chains on chains"
echo "SCAN SHIFT PASS: 8 chains, $on_chains scan flip-flops, every bit as shifted in"
