#!/usr/bin/env bash
set -uo pipefail

: "${PNR:?PNR must name the layout tool}"
source scripts/flat_inputs.sh
out=${CHECK_OUT:-build/checks}/clock_report
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.tsv "$out"/*.log
report=$out/clock_report.txt
status=0

{
  echo "Flat clock report of sequim_gc with its four lanes, mode func"
  echo "Arrival of the rising edge in ns from the clock port, midway between early and late,"
  echo "with propagated clocks and the parasitics given below. Every pin is listed in arrivals_CORNER.tsv."
  echo
  list_flat_inputs "$(constraints_file sequim_gc func)"
} > "$report"

for corner in slow typ fast; do
  log=$out/$corner.log
  CHECK_CORNER=$corner CHECK_REPORT=$out/$corner.rpt CHECK_ARRIVALS=$out/arrivals_$corner.tsv \
    timeout "${CHECK_TIMEOUT:-600}" $PNR -no_init scripts/clock_report.tcl > "$log" 2>&1
  result=$?
  if [ ! -s "$out/$corner.rpt" ]; then
    echo "FAIL  $corner: no report, the run ended with exit $result (see $log)" | tee -a "$report"
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    status=1
    continue
  fi
  cat "$out/$corner.rpt" >> "$report"
  if [ $result -ne 0 ]; then
    status=1
  fi
done

echo >> "$report"
grep -h '^  clk' "$out"/*.rpt
if [ $status -ne 0 ]; then
  grep '^FAIL' "$report"
  echo "FAIL: clock targets missed or not measured" >> "$report"
  echo "clock report check failed (report in $report)"
  exit 1
fi
echo "PASS: clock targets met at every corner" >> "$report"
echo "clock report check passed (report in $report)"
