#!/usr/bin/env bash
# Reads back the hand-off views: run_check_views.sh [VIEWS_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -gt 0 ]; then
  views=$(cd "$1" 2>/dev/null && pwd)
else
  views=$(cd "$root" && cd "${BUILD:-build}/views" 2>/dev/null && pwd)
fi
[ -n "$views" ] || { echo "no view folder ${1:-${BUILD:-build}/views}"; echo "VIEWS FAIL"; exit 1; }
cd "$root" || exit 1
build=$(dirname "$views")
export VIEWS_DIR=$views
export VIEWS_WORK=${VIEWS_WORK:-$build/checks/views}
export KIT_DIR=${KIT_DIR:-$build/kit}
export FINAL_ODB=${FINAL_ODB:-$build/final/muriqui_hfb.odb}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
jobs=${JOBS:-4}
limit=${SESSION_TIMEOUT:-1200}
script=$root/scripts/check_views.tcl
logs=$VIEWS_WORK/logs
# ONLY=name,name runs some sessions; the items of the others count as failed
only=${ONLY:-}
rm -rf "$logs"
mkdir -p "$logs"

# session name, tool and settings; the model and comparison parts read figures of the first group
first=(
  "lef|$openroad|VIEWS_PART=lef"
  "block_ss|$sta|VIEWS_PART=block CORNER=ss"
  "block_tt|$sta|VIEWS_PART=block CORNER=tt"
  "block_ff|$sta|VIEWS_PART=block CORNER=ff"
  "sdc_func_view|$sta|VIEWS_PART=sdc MODE=func SDC_SOURCE=view"
  "sdc_func_constraints|$sta|VIEWS_PART=sdc MODE=func SDC_SOURCE=constraints"
  "sdc_shift_view|$sta|VIEWS_PART=sdc MODE=shift SDC_SOURCE=view"
  "sdc_shift_constraints|$sta|VIEWS_PART=sdc MODE=shift SDC_SOURCE=constraints"
)
second=(
  "model_ss|$sta|VIEWS_PART=model CORNER=ss"
  "model_tt|$sta|VIEWS_PART=model CORNER=tt"
  "model_ff|$sta|VIEWS_PART=model CORNER=ff"
  "sdc_func|$sta|VIEWS_PART=sdc_compare MODE=func"
  "sdc_shift|$sta|VIEWS_PART=sdc_compare MODE=shift"
)

items=(lef_macro lef_size lef_pins lef_pin_edges lef_power_pins lef_keepout)
for corner in ss tt ff; do
  items+=("block_$corner" "lib_read_$corner" "lib_ports_$corner" "lib_outputs_$corner" "lib_inputs_$corner" "lib_west_$corner" "lib_arcs_$corner")
done
items+=(sdc_func_view sdc_func_constraints sdc_func sdc_shift_view sdc_shift_constraints sdc_shift)

run_session() {
  local name=${1%%|*} rest=${1#*|}
  local tool=${rest%%|*} settings=${rest#*|}
  local start=$SECONDS
  env $settings timeout "$limit" "$tool" -no_init -no_splash -exit "$script" > "$logs/$name.log" 2>&1
  echo "exit $? after $((SECONDS - start)) s" >> "$logs/$name.log"
}

run_group() {
  local entry
  for entry in "$@"; do
    if [ -n "$only" ] && ! grep -qw -- "${entry%%|*}" <<<"${only//,/ }"; then
      continue
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$entry" &
  done
  wait
}

start=$SECONDS
run_group "${first[@]}"
run_group "${second[@]}"

# A part that crashed or timed out has no DONE line, and its items count as failed
status=0
for entry in "${first[@]}" "${second[@]}"; do
  name=${entry%%|*}
  if [ ! -f "$logs/$name.log" ]; then
    echo "session $name not run"
    status=1
  elif ! grep -q '^DONE ' "$logs/$name.log"; then
    echo "session $name did not finish: $(tail -n 1 "$logs/$name.log") (see $logs/$name.log)"
    sed -i '/^ITEM /d' "$logs/$name.log"
    status=1
  fi
done

for key in "${items[@]}"; do
  line=$(cat "$logs"/*.log 2>/dev/null | grep "^ITEM $key " | head -n 1)
  if [ -z "$line" ]; then
    echo "FAIL $key: no result"
    status=1
    continue
  fi
  verdict=$(awk '{print $3}' <<<"$line")
  echo "$verdict $key: $(cut -d' ' -f4- <<<"$line")"
  cat "$logs"/*.log | grep -A40 "^ITEM $key " | sed -n '2,$p' | sed '/^[^ ]/,$d'
  [ "$verdict" = PASS ] || status=1
done

echo "sessions took $((SECONDS - start)) s, logs in $logs"
if [ $status -eq 0 ]; then
  echo "VIEWS PASS"
else
  echo "VIEWS FAIL"
fi
exit $status
