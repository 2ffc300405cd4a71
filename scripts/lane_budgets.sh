#!/usr/bin/env bash
set -uo pipefail

: "${PNR:?PNR must name the layout tool}"
source scripts/flat_inputs.sh
out=${CHECK_OUT:-build/checks}/lane_budgets
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/*.txt
table=$out/lane_budgets.txt
status=0

{
  echo "Lane port budgets of gc_lane in its four placements in sequim_gc, mode func"
  echo "Worst flat slack through each group of lane pins, setup at the slow and hold at the fast corner,"
  echo "and the delay that the flat design leaves outside the lane, as an input or output delay from the"
  echo "mean clock arrival at the lane's registers. The budgets are those of $(constraints_file gc_lane func)."
  echo "A maximum delay holds its budget when it is no larger, a minimum delay when it is no smaller."
  echo
  list_flat_inputs "$(constraints_file sequim_gc func)" "$(constraints_file gc_lane func)"
} > "$table"

for run in setup:slow hold:fast; do
  side=${run%%:*}
  corner=${run#*:}
  log=$out/$side.log
  CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_REPORT=$out/$side.rpt \
    timeout "${CHECK_TIMEOUT:-600}" $PNR -no_init scripts/lane_budgets.tcl > "$log" 2>&1
  result=$?
  echo >> "$table"
  if [ ! -s "$out/$side.rpt" ]; then
    echo "FAIL  $side at $corner: no report, the run ended with exit $result (see $log)" | tee -a "$table"
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    status=1
    continue
  fi
  cat "$out/$side.rpt" >> "$table"
  grep -E '^FAIL' "$out/$side.rpt"
  if [ $result -ne 0 ]; then
    status=1
  fi
done

echo >> "$table"
if [ "${CHECK_DATA:-final}" = placed ]; then
  echo "note: placed data with estimated parasitics and ideal clocks, no sign-off result" | tee -a "$table"
fi
if [ $status -ne 0 ]; then
  echo "FAIL: negative slack at the lane pins, or a run that did not finish" >> "$table"
  echo "lane budget check failed (table in $table)"
  exit 1
fi
echo "PASS: no negative slack at the pins of any lane" >> "$table"
echo "lane budget check passed (table in $table)"
