# A bad Liberty view: one table of one pin made later by a fixed amount
# (awk -v pin=eg_data[0] -v table=cell_rise -v add=0.2)
index($0, "pin(\"" pin "\")") {
  in_pin = 1
}
in_pin && index($0, table "(") {
  in_table = 1
}
in_table && /values\("/ {
  start = index($0, "\"")
  rest = substr($0, start + 1)
  stop = index(rest, "\"")
  count = split(substr(rest, 1, stop - 1), numbers, ",")
  text = ""
  for (i = 1; i <= count; i++) {
    text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + add)
  }
  $0 = substr($0, 1, start) text substr(rest, stop)
  in_table = 0
}
in_pin && /^    \}$/ {
  in_pin = 0
}
{
  print
}
