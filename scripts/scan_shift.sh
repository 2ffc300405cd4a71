#!/usr/bin/env bash
set -uo pipefail

level=${1:?level: lane or top}
out=${CHECK_OUT:-build/checks}/scan_shift/$level
lane_netlist=${CHECK_LANE_NETLIST:?}
top_netlist=${CHECK_TOP_NETLIST:-}
# two lengths for the top's chains where an ECO has added flops to one chain
top_chains=${CHECK_TOP_CHAINS:-}
used_list=${CHECK_TOP_SPARES_USED:-}
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -rf "$out/obj"

fail() {
  echo "scan shift check of the $level failed: $*"
  exit 1
}

sources=("$lane_netlist")
defines=()
if [ "$level" = top ]; then
  sources+=("$top_netlist")
  defines=(-DSCAN_TOP)
elif [ "$level" != lane ]; then
  fail "no level '$level'"
fi
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "cannot read netlist '$file'"
done

# cell models from the typical Liberty, SRAMs as empty boxes
TMPDIR=/tmp yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -blackboxes -noattr $out/srams.v" > /dev/null 2>&1 \
  || fail "no cell models (see $out/models.log)"

# expected lengths: each level splits its own scan flops evenly over its two
# chains, and its spare flops (spare_*) stay off them
count_scan_flops() {
  grep -E '^\s*sg13g2_sdf[a-z0-9_]+\s' "$1" | grep -cvE '^\s*\S+\s+spare_'
}
count_spare_flops() {
  grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s+spare_' "$1"
}
lane_flops=$(count_scan_flops "$lane_netlist")
expected=("$lane_flops")
echo "      spare flops off the chains: $(count_spare_flops "$lane_netlist") in the lane netlist"

# spare flops that an ECO has put on the top's chains, each traced by name
used_flops=()
if [ "$level" = top ] && [ -n "$used_list" ]; then
  [ -r "$used_list" ] || fail "cannot read the used spares '$used_list'"
  head -n 1 "$used_list" | tr ',' '\n' | grep -qx spare || fail "$used_list has no spare column"
  mapfile -t used_flops < <(awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "spare") column = i; next }
    $column ~ /^spare_[A-Za-z0-9]+_dff_[0-9]+$/ { print $column }' "$used_list")
fi
for name in "${used_flops[@]}"; do
  grep -qE "^\s*sg13g2_sdf[a-z0-9_]+\s+$name\s" "$top_netlist" || fail "no spare flop $name in the top netlist"
done
if [ "${#used_flops[@]}" -gt 0 ]; then
  {
    echo "localparam int Probes = ${#used_flops[@]};"
    echo "string probe_names [Probes];"
    echo "wire [Probes-1:0] probe_q;"
    for index in "${!used_flops[@]}"; do
      name=${used_flops[$index]}
      echo "initial probe_names[$index] = \"$name\";"
      echo "assign probe_q[$index] = dut.$name.Q;"
    done
  } > "$out/scan_probes.svh"
  defines+=(-DSCAN_PROBES "-I$out")
fi

if [ "$level" = top ]; then
  expected=("$(( $(count_scan_flops "$top_netlist") + ${#used_flops[@]} ))" "$lane_flops" "$lane_flops" "$lane_flops" "$lane_flops")
  echo "      spare flops off the chains: $(( $(count_spare_flops "$top_netlist") - ${#used_flops[@]} )) in the top netlist"
fi
longest=0
for flops in "${expected[@]}"; do
  [ "$flops" -gt 1 ] || fail "a netlist holds $flops scan flops"
  longest=$(( flops > longest ? flops : longest ))
done
longest=$(( longest + 64 ))

start=$(date +%s)
timeout "${CHECK_TIMEOUT:-900}" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique "${defines[@]}" --top-module scan_shift_tb \
  "$out/cells.v" scripts/scan_clock_gate.v "$out/srams.v" "${sources[@]}" scripts/scan_shift_tb.sv \
  --Mdir "$out/obj" -o shift > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "the bench did not build (see $out/build.log)"; }
built=$(date +%s)
timeout "${CHECK_TIMEOUT:-900}" "$out/obj/shift" +longest=$longest +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/run.log" 2>&1 || fail "the bench did not run to its end (see $out/run.log)"
grep -q '^SCAN DONE' "$out/run.log" || fail "the bench stopped early (see $out/run.log)"
echo "built in $(( built - start )) s, shifted in $(( $(date +%s) - built )) s"

status=0
pair=0
for flops in "${expected[@]}"; do
  first=$(( 2 * pair ))
  second=$(( first + 1 ))
  lengths=()
  for chain in $first $second; do
    line=$(grep -E "^SCAN chain $chain " "$out/run.log")
    length=$(echo "$line" | sed -n 's/^SCAN chain [0-9]* length \([0-9]*\)$/\1/p')
    if [ -z "$length" ]; then
      echo "FAIL  ${line#SCAN }"
      status=1
      length=0
    fi
    lengths+=("$length")
  done
  low=$(( flops / 2 ))
  high=$(( flops - low ))
  given=()
  if [ "$pair" -eq 0 ] && [ "$level" = top ] && [ -n "$top_chains" ]; then
    read -r -a given <<< "$top_chains"
    [ "${#given[@]}" -eq 2 ] || fail "CHECK_TOP_CHAINS must give two lengths, not '$top_chains'"
    [ $(( given[0] + given[1] )) -eq "$flops" ] \
      || fail "the top's chain lengths ${given[*]} do not add up to its $flops scan flops"
  fi
  for index in 0 1; do
    chain=$(( first + index ))
    length=${lengths[$index]}
    [ "$length" -eq 0 ] && continue
    if [ "${#given[@]}" -eq 2 ]; then
      if [ "$length" -ne "${given[$index]}" ]; then
        echo "FAIL  chain $chain shifts through $length flops, where it holds ${given[$index]}"
        status=1
      else
        echo "      chain $chain shifts through $length flops"
      fi
    elif [ $(( lengths[0] + lengths[1] )) -ne "$flops" ] || { [ "$length" -ne $low ] && [ "$length" -ne $high ]; }; then
      echo "FAIL  chain $chain shifts through $length flops, where its pair of chains holds $flops ($low and $high)"
      status=1
    else
      echo "      chain $chain shifts through $length flops"
    fi
  done
  pair=$(( pair + 1 ))
done
for name in "${used_flops[@]}"; do
  line=$(grep -E "^SCAN probe $name " "$out/run.log")
  if [[ "$line" =~ \ on\ chain\ ([01])\ as\ flop\ ([0-9]+)$ ]]; then
    echo "      used spare $name shifts on chain ${BASH_REMATCH[1]} as its flop ${BASH_REMATCH[2]}"
  else
    line=${line#SCAN probe }
    echo "FAIL  used spare ${line:-$name: the bench gave no result}"
    status=1
  fi
done
[ $status -eq 0 ] || fail "a chain is broken, crossed or of the wrong length, or a used spare flop is off the chains"
echo "scan shift check of the $level passed: every chain shifts its pattern through in order"
