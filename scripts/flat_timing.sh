#!/usr/bin/env bash
set -uo pipefail

: "${PNR:?PNR must name the layout tool}"
out=${CHECK_OUT:-build/checks}/flat_timing
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.tsv "$out"/*.log
summary=$out/summary.txt
: > "$summary"
status=0

for mode in func shift; do
  for corner in slow typ fast; do
    log=$out/${mode}_$corner.log
    start=$(date +%s)
    CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_REPORT=$out/${mode}_$corner.rpt \
      timeout "${CHECK_TIMEOUT:-600}" $PNR -no_init scripts/flat_timing.tcl > "$log" 2>&1
    result=$?
    line=$(grep -E "^$mode +$corner +setup" "$log" | tail -1)
    if [ "$corner" = slow ] && grep -q '^constraints ' "$log"; then
      printf '      %-6s %s\n' "$mode" "$(grep '^constraints ' "$log" | tail -1 | cut -d' ' -f2-)" | tee -a "$summary"
    fi
    if [ $result -ne 0 ] || [ -z "$line" ]; then
      echo "FAIL  $mode $corner: the run ended with exit $result, see $log" | tee -a "$summary"
      grep -E '^(Error|\[ERROR)' "$log" | head -5
      status=1
      continue
    fi
    if echo "$line" | awk '{ exit !($4 < 0 || $6 < 0) }'; then
      echo "FAIL  $line" | tee -a "$summary"
      status=1
    else
      echo "      $line" | tee -a "$summary"
    fi
    echo "      ($(( $(date +%s) - start )) s)" >> "$summary"
  done
done

if [ "${CHECK_DATA:-final}" = placed ]; then
  echo "note: placed data with estimated parasitics and ideal clocks, no sign-off result" | tee -a "$summary"
fi
if [ $status -ne 0 ]; then
  echo "flat timing check failed: negative slack or a run that did not finish (reports in $out)"
  exit 1
fi
echo "flat timing check passed: no negative setup or hold slack in any mode or corner"
