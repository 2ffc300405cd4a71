#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/tb/verilator}
period=${PERIOD_NS:-8.70}
mkdir -p "$out"

{
  echo "$rtl_dir/common/gc_pkg.sv"
  ls "$rtl_dir"/common/*.sv | grep -v '/gc_pkg.sv$'
  ls "$rtl_dir"/lane/*.sv
  ls "$rtl_dir"/top/*.sv
} > "$out/rtl.f"

# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal -j 4 ${VFLAGS:-} \
  -f tb/kit.f -f "$out/rtl.f" -f tb/files.f \
  --top-module sequim_gc_tb --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

status=0
total_start=$(date +%s.%N)
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed -e 's/+//g' -e 's/ /,/g')
  test_name=$(echo "$line" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test_name"; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $line ${PLUSARGS:-} +period_ns="$period" > "$out/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/$name.log" | tail -1)
  figure=$(grep '^FIGURE' "$out/$name.log" | awk '{print $3}' || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-28s %-5s %6.2f s %6s  %s\n' "$name" "$verdict" "$seconds" "${figure:-}" \
    "$( [ "$verdict" = FAIL ] && echo "$last" )"
done < tb/runs.txt
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
