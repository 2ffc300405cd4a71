#!/usr/bin/env bash
set -uo pipefail

: "${PNR:?PNR must name the layout tool}"
views=${CHECK_HANDOFF:-build/handoff}
out=${CHECK_OUT:-build/checks}/handoff
mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/summary.txt
summary=$out/summary.txt
status=0

if [ ! -d "$views" ]; then
  echo "FAIL  no hand-off views in $views" | tee "$summary"
  exit 1
fi
echo "hand-off views in $views, each corner and mode in a session of its own" > "$summary"

# spare flops that an ECO has clocked, from its list of used spares
clocked=
used=${CHECK_HANDOFF_USED:-}
if [ -n "$used" ]; then
  if [ ! -r "$used" ] || ! head -n 1 "$used" | tr ',' '\n' | grep -qx spare; then
    echo "FAIL  no list of used spares with a spare column in $used" | tee -a "$summary"
    exit 1
  fi
  clocked=$(awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "spare") column = i; next }
    $column ~ /^spare_[A-Za-z0-9]+_dff_[0-9]+$/ { print $column }' "$used" | paste -sd ' ')
  echo "used spares from $used, of which clocked: ${clocked:-none}" | tee -a "$summary"
fi

# timing views, abstracts and netlist
for corner in slow typ fast; do
  for mode in func shift; do
    log=$out/${corner}_$mode.log
    CHECK_HANDOFF=$views CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_REPORT=$out/${corner}_$mode.rpt CHECK_CLOCKED_SPARES="$clocked" \
      timeout "${CHECK_TIMEOUT:-600}" $PNR -no_init scripts/handoff_open.tcl > "$log" 2>&1
    result=$?
    line=$(grep -E "^$corner +$mode +setup" "$log" | tail -1)
    if [ $result -ne 0 ] || [ -z "$line" ]; then
      if grep -q '^FAIL  ' "$log"; then
        grep '^FAIL  ' "$log" | tee -a "$summary"
      else
        echo "FAIL  $corner $mode: the views did not open, exit $result (see $log)" | tee -a "$summary"
        grep -E '^(Error|\[ERROR)' "$log" | head -5
      fi
      status=1
      continue
    fi
    echo "      $line" | tee -a "$summary"
  done
done
grep -h '^NOTE' "$out"/*.rpt 2>/dev/null | sort -u | tee -a "$summary"

# layout
platform=${FLOW_HOME:?FLOW_HOME must name the flow}/platforms/ihp-sg13g2
timeout "${CHECK_TIMEOUT:-600}" klayout -b -r scripts/handoff_gds.py -rd gds="$views/sequim_gc.gds" \
  -rd report="$out/gds.rpt" -rd layer_properties="$platform/sg13g2.lyp" > "$out/gds.log" 2>&1
result=$?
if [ $result -ne 0 ] || [ ! -s "$out/gds.rpt" ]; then
  echo "FAIL  sequim_gc.gds: exit $result (see $out/gds.log)" | tee -a "$summary"
  grep -E 'FAIL|ERROR|Error' "$out/gds.log" | head -5
  status=1
else
  grep -E '^(top cells|bounding box|gc_lane instances|SRAMs in all|layers with shapes)' "$out/gds.rpt" \
    | sed 's/^/      /' | tee -a "$summary"
fi

if [ $status -ne 0 ]; then
  echo "hand-off check failed: a view could not be read or does not fit (reports in $out)"
  exit 1
fi
echo "hand-off check passed: every view opens at every corner and mode (reports in $out)"
