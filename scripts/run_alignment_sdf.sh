#!/usr/bin/env bash
# Clock alignment on the layout netlist with SDF delays at one corner
set -euo pipefail

usage="usage: scripts/run_alignment_sdf.sh [-c CASE.awk] ODB CORNER [SPEF]
  CORNER is ss_100C_1v60 or ff_n40C_1v95. Without SPEF the parasitics are the flow's
  wire-model estimate on placed wires. CASE.awk edits the SDF before the simulation,
  for showing that the check fails (tests/cases/alignment_sdf_*.awk)."
root=$(cd "$(dirname "$0")/.." && pwd)
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
openroad=${OPENROAD:-openroad}

fail() {
  echo "ALIGNMENT SDF FAIL: $*"
  exit 1
}

case_file=""
if [ "${1:-}" = "-c" ]; then
  [ $# -ge 2 ] || { echo "$usage"; exit 2; }
  case_file=$(realpath "$2")
  shift 2
fi
[ $# -ge 2 ] && [ $# -le 3 ] || { echo "$usage"; exit 2; }
odb=$(realpath "$1")
corner=$2
spef=${3:-estimate}
case $corner in
  ss_100C_1v60 | ff_n40C_1v95) ;;
  *) echo "$usage"; exit 2 ;;
esac
work=${WORK:-$root/build/checks/alignment_sdf}/$corner
[ -s "$odb" ] || fail "$odb not found"
[ "$spef" = estimate ] || [ -s "$spef" ] || fail "$spef not found"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "$case_file not found"
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "kit cell models not found under $cells"
command -v iverilog >/dev/null || fail "iverilog not found"
mkdir -p "$work"
rm -f "$work/probes.svh" "$work/gates.svh" "$work/sim.log"

# Netlist, SDF and the dividing gates from the database
start=$SECONDS
CORNER=$corner SPEF=$spef ODB=$odb OUT=$work BUILD=${BUILD:-$root/build} \
  "$openroad" -no_init -no_splash -exit "$root/scripts/alignment_sdf.tcl" >"$work/openroad.log" 2>&1 || true
grep -q '^ALIGNMENT SDF WRITTEN' "$work/openroad.log" \
  || fail "$(grep -m1 'FAIL' "$work/openroad.log" || echo 'no netlist or SDF'), see $work/openroad.log"
grep -E '^(parasitics|clk_mem gates|clk_ing gates)' "$work/openroad.log" || true
netlist=$work/muriqui_hfb.v
sdf=$work/muriqui_hfb_$corner.sdf
echo "netlist and SDF written in $((SECONDS - start)) s"

if [ -n "$case_file" ]; then
  awk -f "$case_file" "$sdf" >"$work/case.sdf" || fail "$case_file does not apply"
  cmp -s "$sdf" "$work/case.sdf" && fail "$case_file changed nothing in the SDF"
  sdf=$work/case.sdf
fi

# SDF of the annotated cells only. Each wire delay is added to the arcs that leave its
# sink pin, since Icarus looks up the two ends of every INTERCONNECT in the flat netlist
# as well. The larger of its rise and fall delay is taken, as the arc's sense is not known.
awk '
  function unescape(name) {
    gsub(/\\/, "", name)
    return name
  }
  function shift(text, delay,    head, value) {
    while (match(text, /\(-?[0-9.]+::-?[0-9.]+\)/)) {
      value = substr(text, RSTART + 1, RLENGTH - 2)
      split(value, parts, "::")
      head = head substr(text, 1, RSTART - 1) sprintf("(%.4f::%.4f)", parts[1] + delay, parts[2] + delay)
      text = substr(text, RSTART + RLENGTH)
    }
    return head text
  }
  FNR == 1 { pass++ }
  pass == 1 { keep[$0] = 1; next }
  pass == 2 {
    if ($1 == "(INTERCONNECT") {
      sink = unescape($3)
      line = $0
      wire = 0
      while (match(line, /::-?[0-9.]+\)/)) {
        value = substr(line, RSTART + 2, RLENGTH - 3) + 0
        wire = value > wire ? value : wire
        line = substr(line, RSTART + RLENGTH)
      }
      wires[sink] = wire
    }
    next
  }
  /^ \(CELL$/ { in_cell = 1; header = $0 "\n"; wanted = -1; next }
  in_cell && wanted < 0 && $1 !~ /^\(INSTANCE/ { header = header $0 "\n"; next }
  in_cell && wanted < 0 {
    instance = $0
    sub(/^ *\(INSTANCE */, "", instance)
    sub(/\)$/, "", instance)
    instance = unescape(instance)
    wanted = instance != "" && instance in keep
    if (wanted) {
      printf "%s", header
      cells++
    }
  }
  in_cell && $0 ~ /^ \)$/ { in_cell = 0; if (wanted) print; next }
  in_cell && !wanted { next }
  in_cell && $1 == "(TIMINGCHECK" { skipping = 1 }
  in_cell && skipping { if ($0 ~ /^  \)$/) skipping = 0; next }
  in_cell && $1 == "(IOPATH" {
    from = $2
    gsub(/[()]|posedge|negedge/, "", from)
    if ((instance "." from) in wires) {
      $0 = shift($0, wires[instance "." from])
    }
  }
  { print }
  END { if (cells == 0) exit 1 }
' "$work/annotated_cells.txt" "$sdf" "$sdf" >"$work/annotated.sdf" || fail "no annotated cell found in $sdf"
echo "annotated cells: $(grep -c '(INSTANCE' "$work/annotated.sdf") of $(grep -c '(INSTANCE' "$sdf")"
sdf=$work/annotated.sdf

# Net on one pin of a kit cell inside u_clock_reset, as the netlist names it
probe_net() {
  awk -v cell="$1" -v pin="$2" '
    !found && $0 ~ "^ *sky130_fd_sc_hd__[a-z0-9_]+ +\\\\?u_clock_reset[./]" cell "[./]u_cell[ (]" { found = 1 }
    found { text = text $0 }
    found && /;/ { exit }
    END { if (match(text, "\\." pin "\\( *[^)]*\\)")) print substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3) }
  ' "$netlist" | sed 's/ *$/ /'
}

mem_clock=$(probe_net u_mem_gate GCLK)
ing_clock=$(probe_net u_ing_gate GCLK)
mem_divide=$(probe_net u_mem_gate GATE)
ing_divide=$(probe_net u_ing_gate GATE)
mem_reset=$(probe_net u_mem_rst_mux X)
ing_reset=$(probe_net u_ing_rst_mux X)
for net in mem_clock ing_clock mem_divide ing_divide mem_reset ing_reset; do
  [ -n "${!net// /}" ] || fail "no net for $net in $netlist"
done
{
  echo "assign probe_mem = dut.$mem_clock;"
  echo "assign probe_ing = dut.$ing_clock;"
  echo "assign probe_mem_divide = dut.$mem_divide;"
  echo "assign probe_ing_divide = dut.$ing_divide;"
  echo "assign probe_mem_rst_n = dut.$mem_reset;"
  echo "assign probe_ing_rst_n = dut.$ing_reset;"
} >"$work/probes.svh"

# A monitor on the output of every gate that carries clk_mem or clk_ing
awk '
  {
    strict = $2 ~ /^u_clock_reset\// ? 1 : 0
    printf "gate_monitor #(.HIGH(LINE_PERIOD / 2), .TOLERANCE(TOLERANCE), .STRICT(%d)) u_gate_%d (.clk(dut.\\%s .GCLK), .armed(armed));\n", strict, NR, $2
  }
  END { printf "initial gate_count = %d;\n", NR }
' "$work/divided_gates.txt" >"$work/gates.svh"

# Compile with the kit's timing models and annotate at the SDF's max values. Phases may
# differ from the clk_line multiples by the skew limit, since rise and fall take
# different paths through the tree.
start=$SECONDS
iverilog -g2012 -gspecify -Tmax -s alignment_tb -o "$work/alignment.vvp" -I "$work" \
  -DNETLIST_PROBES -DGATE_SPREAD -DTIMING_TOLERANCE=0.6 "-DSDF_FILE=\"$sdf\"" \
  "$root/tests/alignment/alignment_tb.sv" "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/tb/models/sram_2kbyte.sv" "$root/tb/models/sram_1kbyte.sv" >"$work/compile.log" 2>&1 \
  || { grep -v 'Timing checks are not supported' "$work/compile.log" | tail -20; fail "compile errors, see $work/compile.log"; }
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/alignment.vvp" >"$work/sim.log" 2>&1 || true
echo "simulated in $((SECONDS - start)) s"
grep -v 'finish called\|^ALIGNMENT\|^SDF ' "$work/sim.log" || true

# Every delay must land on a cell of the netlist
sdf_errors=$(grep -c '^SDF ' "$work/sim.log" || true)
[ "$sdf_errors" -eq 0 ] || fail "$sdf_errors SDF entries were not annotated, see $work/sim.log"
grep -q '^ALIGNMENT PASS$' "$work/sim.log" || fail "$(grep -m1 '^ALIGNMENT FAIL' "$work/sim.log" || echo 'no result line'), see $work/sim.log"
echo "ALIGNMENT SDF PASS: divided clocks aligned within 0.6 ns at every dividing gate, without runt pulses, at $corner"
