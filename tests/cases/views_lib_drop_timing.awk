# A bad Liberty view: the timing groups of one pin with one timing_type left out
# (awk -v pin=eg_valid -v type=rising_edge)
index($0, "pin(\"" pin "\")") {
  in_pin = 1
}
in_pin && !depth && /^ *timing\(\) *\{/ {
  depth = 1
  group = $0 "\n"
  next
}
depth {
  group = group $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (!depth && index(group, "timing_type : " type ";") == 0) {
    printf "%s", group
  }
  next
}
in_pin && /^    \}$/ {
  in_pin = 0
}
{
  print
}
