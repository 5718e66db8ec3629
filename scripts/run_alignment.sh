#!/usr/bin/env bash
# Clock alignment of clk_mem, clk_ing and clk_ing_o through resets, shift, capture and scan exit
set -euo pipefail

usage="usage: scripts/run_alignment.sh [-p PATCH] [RTL_DIR | NETLIST.v]  (default rtl/; PATCH is applied
to a copy of RTL_DIR, and tests/cases/alignment_*.patch must each fail the check)"
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/checks/alignment}
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "ALIGNMENT FAIL: $*"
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
[ "$dut" != "-h" ] && [ "$dut" != "--help" ] || { echo "$usage"; exit 0; }
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"
rm -f "$work/probes.svh"

# A bad copy of the RTL, for showing that the check fails
if [ -n "$patch_file" ]; then
  [ -d "$dut" ] || fail "a patch applies to an RTL folder only"
  [ -f "$patch_file" ] || fail "$patch_file not found"
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$dut"/*.sv "$work/rtl/"
  patch -s -d "$work" -p1 <"$patch_file" || fail "$patch_file does not apply to $dut"
  dut=$work/rtl
fi

# Net on one pin of a kit cell inside u_clock_reset, as the netlist names it
probe_net() {
  awk -v cell="$1" -v pin="$2" '
    !found && $0 ~ "^ *sky130_fd_sc_hd__[a-z0-9_]+ +\\\\?u_clock_reset[./]" cell "[./]u_cell[ (]" { found = 1 }
    found { text = text $0 }
    found && /;/ { exit }
    END { if (match(text, "\\." pin "\\( *[^)]*\\)")) print substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3) }
  ' "$dut" | sed 's/ *$/ /'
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
  mem_clock=$(probe_net u_mem_gate GCLK)
  ing_clock=$(probe_net u_ing_gate GCLK)
  mem_divide=$(probe_net u_mem_gate GATE)
  ing_divide=$(probe_net u_ing_gate GATE)
  mem_reset=$(probe_net u_mem_rst_mux X)
  ing_reset=$(probe_net u_ing_rst_mux X)
  for net in mem_clock ing_clock mem_divide ing_divide mem_reset ing_reset; do
    [ -n "${!net// /}" ] || fail "no net for $net: cells u_clock_reset/u_mem_gate/u_cell, u_ing_gate/u_cell, u_mem_rst_mux/u_cell and u_ing_rst_mux/u_cell must all be in $dut"
  done
  {
    echo "assign probe_mem = dut.$mem_clock;"
    echo "assign probe_ing = dut.$ing_clock;"
    echo "assign probe_mem_divide = dut.$mem_divide;"
    echo "assign probe_ing_divide = dut.$ing_divide;"
    echo "assign probe_mem_rst_n = dut.$mem_reset;"
    echo "assign probe_ing_rst_n = dut.$ing_reset;"
  } >"$work/probes.svh"
  cat "$work/probes.svh"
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
echo "ALIGNMENT PASS: divided clocks aligned, stopped in reset, clocked in shift and capture, without runt pulses on $(basename "$dut")"
