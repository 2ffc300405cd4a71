#!/usr/bin/env bash
# Metal and front-end density of the hand-off GDS of each level, by the kit's
# own density deck (run from the kit, not copied). The block carries no fill,
# so the figures tell chip integration how much its fill must add. This is a
# measurement, not a check: it fails only when the deck cannot run or its
# table cannot be read, never on a density below or above a limit.
set -uo pipefail

views=${CHECK_HANDOFF:-build/handoff}
out=${CHECK_OUT:-build/checks}/density
deck=${PDK_ROOT:?PDK_ROOT must name the kit}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
threads=${DENSITY_THREADS:-4}
# every layer that the deck's table prints; a missing row fails the report
layers="Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2"
mkdir -p "$out"
# the deck resolves a relative report path against the GDS's folder
out=$(cd "$out" && pwd)
rm -f "$out"/*.txt "$out"/*.log "$out"/*.lyrdb
status=0

[ -f "$deck" ] || { echo "FAIL  no density deck at $deck"; exit 1; }
summary=$out/density.txt
echo "global density of the hand-off GDS, by the kit's density deck (no fill in the block)" > "$summary"
for level in gc_lane sequim_gc; do
  gds=$views/$level.gds
  log=$out/$level.log
  if [ ! -s "$gds" ]; then
    echo "FAIL  $level: no $gds" | tee -a "$summary"
    status=1
    continue
  fi
  timeout "${DENSITY_TIMEOUT:-3600}" klayout -b -r "$deck" -rd input="$gds" -rd topcell=$level \
    -rd report="$out/$level.lyrdb" -rd log="$out/$level.deck.log" -rd threads=$threads > "$log" 2>&1
  result=$?
  # KLayout can end with exit 0 after an error in the deck
  if [ $result -ne 0 ] || grep -q 'ERROR' "$log" || [ ! -s "$out/$level.lyrdb" ]; then
    echo "FAIL  $level: the deck ended with exit $result, an error or no report (see $log)" | tee -a "$summary"
    status=1
    continue
  fi
  echo "$level" >> "$summary"
  for layer in $layers; do
    row=$(grep -E ": $layer +Density % = " "$log" | tail -1 | sed -E 's/^.*: ('"$layer"' +Density)/\1/')
    if [ -z "$row" ]; then
      echo "FAIL  $level: no density row for $layer in $log" | tee -a "$summary"
      status=1
      continue
    fi
    value=$(sed -nE 's/^.*Density % = *([0-9.]+)%.*$/\1/p' <<<"$row")
    min=$(sed -nE 's/^.*Min = *([0-9.]+)%.*$/\1/p' <<<"$row")
    max=$(sed -nE 's/^.*Max = *([0-9.]+)%.*$/\1/p' <<<"$row")
    if ! [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL  $level: unreadable row: $row" | tee -a "$summary"
      status=1
      continue
    fi
    mark=""
    if [ -n "$min" ] && awk -v v="$value" -v m="$min" 'BEGIN { exit !(v < m) }'; then mark="below the minimum"; fi
    if [ -n "$max" ] && awk -v v="$value" -v m="$max" 'BEGIN { exit !(v > m) }'; then mark="above the maximum"; fi
    printf '  %-10s %6.2f%%  min %-6s max %-6s %s\n' "$layer" "$value" "${min:--}" "${max:--}" "$mark" >> "$summary"
  done
done
cat "$summary"
if [ $status -ne 0 ]; then
  echo "density report failed: the deck did not run or its table could not be read (logs in $out)"
  exit 1
fi
echo "density report written to $summary (figures only; the limits are not judged here)"
