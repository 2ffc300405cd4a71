#!/usr/bin/env bash
# Antennas across the lane boundary, in the top's GDS. The lane's abstract
# has no antenna values, so the router's check cannot see a top net that
# ends on a lane's gates, and the kit's antenna deck passes most such nets,
# because it counts a diode that only a higher metal joins. This check runs
# a copy of the kit's deck, made at run time in the output folder and never
# committed, in which no diode counts: every gate is held to the ratio
# without a diode. It fails on any marker, and when the deck cannot run or
# its report cannot be read.
set -uo pipefail

gds=${CHECK_GDS:-build/handoff/sequim_gc.gds}
top=${CHECK_TOPCELL:-sequim_gc}
out=${CHECK_OUT:-build/checks}/antenna_strict
decks=${PDK_ROOT:?PDK_ROOT must name the kit}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# the deck resolves a relative report path against the GDS's folder
out=$(cd "$out" && pwd)
rm -f "$out"/*.drc "$out"/*.lyrdb "$out"/*.log "$out"/summary.txt
summary=$out/summary.txt

fail() {
  echo "FAIL  $*" | tee -a "$summary"
  echo "strict antenna check failed (reports in $out)"
  exit 1
}

[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"
[ -s "$gds" ] || fail "no GDS at $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# the three edits: no diode counts in the ratios or in the diode flag, and
# the deck's own folder is named, since the copy lives elsewhere
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
edits=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "the deck copy has $edits changed lines, not 4: the kit's deck changed, so the edits need a new look"

report=$out/antenna.lyrdb
timeout "${CHECK_ANTENNA_TIMEOUT:-5400}" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" > "$out/antenna.log" 2>&1
result=$?
[ $result -eq 0 ] || fail "the deck ended with exit $result (see $out/antenna.log)"
# KLayout can end with exit 0 after an error in the deck
! grep -q 'ERROR' "$out/antenna.log" || fail "the deck reported an error (see $out/antenna.log)"
[ -s "$report" ] || fail "the deck wrote no report"

# count the markers of each rule; every rule of the deck must be in the report
python3 - "$report" "$summary" <<'PY'
import collections, sys
import xml.etree.ElementTree as ET
report, summary = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    print("FAIL  unreadable report %s: %s" % (report, error))
    sys.exit(1)
rules = [c.findtext("name") for c in root.iter("category")]
counts = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
lines = ["strict antenna check of %s: %d rules, %d markers" % (report, len(rules), sum(counts.values()))]
if len(rules) < 20:
    lines.append("FAIL  only %d rules in the report" % len(rules))
for rule, count in sorted(counts.items()):
    lines.append("FAIL  %s: %d markers" % (rule, count))
open(summary, "a").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if len(lines) > 1 else 0)
PY
status=$?
[ $status -eq 0 ] || { echo "strict antenna check failed (reports in $out)"; exit 1; }
echo "strict antenna check passed: no marker in $gds with no diode counted (report in $out)"
