#!/usr/bin/env bash
# Clock alignment of clk_mem and clk_ing after reset and after scan exit
set -euo pipefail

usage="usage: scripts/run_alignment.sh [RTL_DIR | NETLIST.v]  (default rtl/; a copy of clock_reset.sv with an up counter fails it)"
root=$(cd "$(dirname "$0")/.." && pwd)
dut=${1:-$root/rtl}
work=${WORK:-$root/build/checks/alignment}
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "ALIGNMENT FAIL: $*"
  exit 1
}

[ $# -le 1 ] || { echo "$usage"; exit 2; }
[ "$dut" != "-h" ] && [ "$dut" != "--help" ] || { echo "$usage"; exit 0; }
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"
rm -f "$work/probes.svh"

# Find the net on a generated-clock cell's output, as the netlist names it
probe_net() {
  awk -v cell="$1" '
    !found && $0 ~ "^ *sky130_fd_sc_hd__[a-z0-9_]+ +\\\\?u_clock_reset[./]" cell "[./]u_cell[ (]" { found = 1 }
    found { text = text $0 }
    found && /;/ { exit }
    END { if (match(text, /\.X\( *[^)]*\)/)) print substr(text, RSTART + 3, RLENGTH - 4) }
  ' "$dut"
}

# DUT files
models=("$root/tb/models/sram_2kbyte.sv" "$root/tb/models/sram_1kbyte.sv")
if [ -d "$dut" ]; then
  [ -f "$dut/hfb_pkg.sv" ] || fail "$dut/hfb_pkg.sv missing"
  mapfile -t units < <(ls "$dut"/*.sv | grep -v '/hfb_pkg\.sv$')
  files=("$dut/hfb_pkg.sv" "${units[@]}" "$root/tb/models/kit_cells.sv" "${models[@]}")
  defines=()
elif [ -f "$dut" ]; then
  [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
  mem_net=$(probe_net u_mem_mux)
  ing_net=$(probe_net u_ing_mux)
  [ -n "$mem_net" ] && [ -n "$ing_net" ] || fail "generated-clock cells u_mem_mux/u_cell and u_ing_mux/u_cell not found in $dut"
  printf 'assign probe_mem = dut.%s;\nassign probe_ing = dut.%s;\n' "$mem_net" "$ing_net" >"$work/probes.svh"
  files=("$dut" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${models[@]}")
  defines=(-DFUNCTIONAL "-DUNIT_DELAY=#1" -DNETLIST_PROBES)
else
  echo "$usage"
  exit 2
fi

# compile and run
iverilog -g2012 "${defines[@]}" -I "$work" -s alignment_tb -o "$work/alignment.vvp" \
  "$root/tests/alignment/alignment_tb.sv" "${files[@]}" >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile errors, see $work/compile.log"; }
vvp -n "$work/alignment.vvp" >"$work/sim.log" 2>&1 || true
grep -v 'finish called\|^ALIGNMENT' "$work/sim.log" || true

grep -q '^ALIGNMENT PASS$' "$work/sim.log" || fail "$(grep -m1 '^ALIGNMENT FAIL' "$work/sim.log" || echo 'no result line'), see $work/sim.log"
echo "ALIGNMENT PASS: clk_mem and clk_ing aligned and without runt pulses on $(basename "$dut")"
