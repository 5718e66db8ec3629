#!/usr/bin/env bash
# flow/lib_ports.py writes good figures into a small Liberty and stops on each bad file
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
cp "$cases/lib_ports_small.lib" "$work/good.lib"
if python3 "$root/flow/lib_ports.py" "$work/good.lib" "$cases/lib_ports_good.ports" > "$work/good.txt" 2>&1 \
   && grep -q 'related_pin : "clk";' "$work/good.lib" && grep -q 'timing_type : hold_rising;' "$work/good.lib" \
   && ! grep -q 'related_pin : "out";' "$work/good.lib"; then
  echo "writes the good figures: $(cat "$work/good.txt")"
else
  echo "LIB PORTS FAIL: the good figures were not written (see below)"
  cat "$work/good.txt"
  status=1
fi
for name in bad_value missing_pin missing_edge; do
  cp "$cases/lib_ports_small.lib" "$work/$name.lib"
  if python3 "$root/flow/lib_ports.py" "$work/$name.lib" "$cases/lib_ports_$name.ports" > "$work/$name.txt" 2>&1; then
    echo "LIB PORTS FAIL: no stop on $name"
    status=1
  else
    echo "stops as it must on $name: $(tail -n 1 "$work/$name.txt")"
  fi
done
[ $status -eq 0 ] && echo "LIB PORTS PASS"
exit $status
