#!/usr/bin/env bash
# Lockstep comparison of two copies of sequim_gc's RTL (tests/lockstep/README.rst).
#
# Environment (tests/lockstep/lockstep.mk sets it):
#   SIM       the simulator command, $(SIM) of tools/tools.mk
#   DUT_RTL   copy of rtl/ under test (default build/g125/rtl)
#   REF_RTL   reference copy of rtl/ (default build/eco_move_hold/rtl)
#   OUT       work folder (default build/lockstep/run)
#   SEEDS     seeds, one run each (default 1 2 3 4 5 6 7 8)
#   CYCLES    clk cycles a run (default 300000)
#   JOBS      runs at once (default 4)
#   DEFINES   extra simulator words, e.g. +define+LOCKSTEP_NO_VIEW
# The last line printed starts with LOCKSTEP PASS or LOCKSTEP FAIL, and the
# exit status is 0 only with LOCKSTEP PASS.
set -uo pipefail

cd "$(dirname "$0")/../.."
sim=${SIM:?SIM is not set: run through make lockstep}
dut_rtl=${DUT_RTL:-build/g125/rtl}
ref_rtl=${REF_RTL:-build/eco_move_hold/rtl}
out=${OUT:-build/lockstep/run}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
cycles=${CYCLES:-300000}
jobs=${JOBS:-4}
defines=${DEFINES:-}

cannot_run() {
  echo "LOCKSTEP FAIL: could not run: $*"
  exit 1
}

for rtl in "$dut_rtl" "$ref_rtl"; do
  [ -f "$rtl/top/sequim_gc.sv" ] || cannot_run "no $rtl/top/sequim_gc.sv"
done
[ "$(readlink -f "$dut_rtl")" != "$(readlink -f "$ref_rtl")" ] || echo "lockstep: note: the design and the reference are the same folder"

rm -rf "$out"
mkdir -p "$out"
# the reference copy with every module and package prefixed by ref_
python3 tests/lockstep/rename_copy.py "$ref_rtl" "$out/ref_rtl" ref_ "$out/ref.f" || cannot_run "renaming $ref_rtl"
{
  echo "$dut_rtl/common/gc_pkg.sv"
  ls "$dut_rtl"/common/*.sv | grep -v '/gc_pkg.sv$'
  ls "$dut_rtl"/lane/*.sv
  ls "$dut_rtl"/top/*.sv
} > "$out/dut.f" || cannot_run "listing $dut_rtl"

echo "lockstep: design $dut_rtl against reference $ref_rtl, seeds $seeds, $cycles clk cycles each"
start=$(date +%s)
running=0
for seed in $seeds; do
  (
    run_start=$(date +%s)
    # shellcheck disable=SC2086
    $sim $defines -f tb/kit.f -f "$out/dut.f" -f "$out/ref.f" tests/lockstep/lockstep_tb.sv \
      --top lockstep_tb +seed="$seed" +cycles="$cycles" > "$out/seed_$seed.log" 2>&1
    echo "$? $(( $(date +%s) - run_start ))" > "$out/seed_$seed.status"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
first=""
for seed in $seeds; do
  log="$out/seed_$seed.log"
  read -r status seconds < "$out/seed_$seed.status" || { status=1; seconds=0; }
  verdict=$(grep -E '^LOCKSTEP RUN (PASS|FAIL)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$verdict" == "LOCKSTEP RUN PASS"* ]]; then
    printf 'seed %-3s pass  %4s s  %s\n' "$seed" "$seconds" "$(grep -m1 '^cycles ' "$log")"
  else
    failed=$((failed + 1))
    mismatch=$(grep -m1 '^LOCKSTEP MISMATCH' "$log")
    if [ -n "$mismatch" ]; then
      line=$mismatch
      what="mismatch: $(sed -n 's/^LOCKSTEP RUN FAIL seed=[0-9]*: first mismatch at //p' "$log" | head -1)"
    elif [ -n "$verdict" ]; then
      line=$verdict
      what="${verdict#LOCKSTEP RUN FAIL seed=$seed: }"
    else
      line="no verdict, exit $status; last lines of $log:"
      what="did not run (exit $status)"
      tail -n 15 "$log" | sed 's/^/    /'
    fi
    printf 'seed %-3s FAIL  %4s s  %s\n' "$seed" "$seconds" "$line"
    [ -n "$first" ] || first="seed $seed, $what"
  fi
done
total=$(( $(date +%s) - start ))
count=$(echo "$seeds" | wc -w)
if [ "$failed" -eq 0 ]; then
  echo "LOCKSTEP PASS: $count seeds x $cycles clk cycles, no mismatch ($total s)"
  exit 0
fi
echo "LOCKSTEP FAIL: $failed of $count seeds failed; first: $first ($total s)"
exit 1
