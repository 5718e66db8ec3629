#!/usr/bin/env bash
# The view check must fail on each bad view made from tests/cases, on the item it breaks:
# run_bad_cases.sh [VIEWS_DIR]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -gt 0 ]; then
  views=$(cd "$1" 2>/dev/null && pwd)
else
  views=$(cd "$root" && cd "${BUILD:-build}/views" 2>/dev/null && pwd)
fi
[ -n "$views" ] || { echo "VIEW CASES FAIL: no view folder ${1:-${BUILD:-build}/views}"; exit 1; }
cd "$root" || exit 1
build=$(dirname "$views")
work=${WORK:-$build/checks/views_cases}
cases=$root/tests/cases
export KIT_DIR=${KIT_DIR:-$build/kit}
export FINAL_ODB=${FINAL_ODB:-$build/final/muriqui_hfb.odb}
rm -rf "$work"
mkdir -p "$work"
status=0

# Lines of one item in the check's output
item_lines() {
  sed -n "/^\(PASS\|FAIL\) $2:/,\$p" "$1" | sed '1!{/^[^ ]/,$d}'
}

# The good views once: the control for every case, and the figures that the model and
# SDC comparisons read
control=$work/control.txt
reference_sessions=lef,block_tt,model_tt,sdc_func_view,sdc_func_constraints,sdc_func
VIEWS_WORK=$work/control ONLY=$reference_sessions bash scripts/run_check_views.sh "$views" > "$control" 2>&1
for key in block_tt sdc_func_constraints; do
  if ! grep -q "^PASS $key:" "$control"; then
    echo "VIEW CASES FAIL: the good views give no $key figures (see $control)"
    exit 1
  fi
done

# name | view file | generator from the good file to the bad one, empty to leave the file out |
# sessions | item that must fail | text in that item's lines
list=(
  "lef_drop_pin|muriqui_hfb.lef|sed -f $cases/views_lef_drop_pin.sed|lef|lef_pins|no pin for eg_valid"
  "lef_pin_layer|muriqui_hfb.lef|sed -f $cases/views_lef_pin_layer.sed|lef|lef_pin_edges|clk_line: LEF on met3 south"
  "lef_keepout_gap|muriqui_hfb.lef|sed -f $cases/views_lef_keepout_gap.sed|lef|lef_keepout|met3: .* without OBS"
  "lef_missing|muriqui_hfb.lef||lef|lef_macro|not found"
  "lib_drop_arc|muriqui_hfb_tt_025C_1v80.lib|awk -v pin=eg_valid -v type=rising_edge -f $cases/views_lib_drop_timing.awk|model_tt|lib_outputs_tt|eg_valid"
  "lib_drop_hold|muriqui_hfb_tt_025C_1v80.lib|awk -v pin=ts_load -v type=hold_rising -f $cases/views_lib_drop_timing.awk|model_tt|lib_inputs_tt|ts_load has setup only"
  "lib_drop_west|muriqui_hfb_tt_025C_1v80.lib|awk -v pin=ing_data[5] -v type=setup_rising -f $cases/views_lib_drop_timing.awk|model_tt|lib_west_tt|lacks its check"
  "lib_late_arc|muriqui_hfb_tt_025C_1v80.lib|awk -v pin=eg_data[0] -v table=cell_rise -v add=0.2 -f $cases/views_lib_late_arc.awk|model_tt|lib_arcs_tt|eg_data\[0\] rise .* over"
  "lib_truncated|muriqui_hfb_tt_025C_1v80.lib|head -n 400|model_tt|lib_read_tt|cannot read"
  "sdc_period|func.sdc|sed -f $cases/views_sdc_period.sed|sdc_func_view,sdc_func|sdc_func|setup view"
  "session_timeout|||block_tt|block_tt|no result"
)

for entry in "${list[@]}"; do
  IFS='|' read -r name file generator sessions key text <<<"$entry"
  case_views=$work/$name/views
  mkdir -p "$case_views"
  for view in "$views"/*; do
    ln -s "$view" "$case_views/"
  done
  if [ -n "$file" ]; then
    rm -f "$case_views/$file"
    if [ -n "$generator" ]; then
      set -f
      $generator "$views/$file" > "$case_views/$file"
      set +f
    fi
  fi
  cp "$work"/control/*.figures "$work/$name/"
  timeout=1200
  [ "$name" = session_timeout ] && timeout=3
  output=$work/$name.txt
  VIEWS_WORK=$work/$name ONLY=$sessions SESSION_TIMEOUT=$timeout bash scripts/run_check_views.sh "$case_views" > "$output" 2>&1
  code=$?
  bad=$(item_lines "$output" "$key")
  good=$(item_lines "$control" "$key")
  if [ $code -ne 0 ] && grep -q VIEWS\ FAIL "$output" && grep -q "^FAIL $key:" <<<"$bad" && grep -q -- "$text" <<<"$bad" \
     && ! { grep -q "^FAIL $key:" <<<"$good" && grep -q -- "$text" <<<"$good"; }; then
    echo "fails as it must on $name: $(grep -m1 -- "$text" <<<"$bad" | sed 's/^ *//')"
  else
    echo "VIEW CASES FAIL: the check did not fail on $name with '$text' in $key (see $output)"
    status=1
  fi
done

[ $status -eq 0 ] && echo "VIEW CASES PASS" || echo "VIEW CASES FAIL"
exit $status
