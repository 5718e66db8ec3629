# One clone of the clk_mem dividing gate 2 ns late, which the alignment check must catch
$0 ~ /^  \(INSTANCE u_clock_reset\\\/u_mem_gate\\\/u_cell_7\)$/ { late = 1 }
late && $1 == "(IOPATH" {
  line = $0
  $0 = ""
  while (match(line, /\(-?[0-9.]+::-?[0-9.]+\)/)) {
    split(substr(line, RSTART + 1, RLENGTH - 2), parts, "::")
    $0 = $0 substr(line, 1, RSTART - 1) sprintf("(%.4f::%.4f)", parts[1] + 2.0, parts[2] + 2.0)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = $0 line
  late = 0
}
{ print }
