#!/usr/bin/env bash
set -uo pipefail

level=${1:?level: lane or top}
out=${CHECK_OUT:-build/checks}/scan_shift/$level
lane_netlist=${CHECK_LANE_NETLIST:?}
top_netlist=${CHECK_TOP_NETLIST:-}
# lengths that the chip's scan test takes, two for each level, or empty
lane_chains=${CHECK_LANE_CHAINS:-}
top_chains=${CHECK_TOP_CHAINS:-}
used_list=${CHECK_TOP_SPARES_USED:-}
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -rf "$out/obj" "$out/trace.txt"

fail() {
  echo "scan shift check of the $level failed: $*"
  exit 1
}

sources=("$lane_netlist")
defines=()
if [ "$level" = top ]; then
  sources+=("$top_netlist")
  defines=(-DSCAN_TOP)
  chains=10
elif [ "$level" = lane ]; then
  chains=2
else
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

# each chain traced in the netlists from scan_in through the scan flops to scan_out
timeout "${CHECK_TIMEOUT:-900}" tclsh scripts/scan_chains.tcl "$out/cells.v" "${sources[@]}" > "$out/trace.txt" 2>&1 \
  || { tail -5 "$out/trace.txt"; fail "the chains could not be traced (see $out/trace.txt)"; }

status=0
modules=(gc_lane)
[ "$level" = top ] && modules+=(sequim_gc)
module=${modules[-1]}
declare -A traced inverted
for (( chain = 0; chain < chains; chain++ )); do
  line=$(grep -E "^trace $module chain $chain " "$out/trace.txt")
  if [[ "$line" =~ \ length\ ([0-9]+)\ inverted\ ([01])(\ through\ (.*))?$ ]]; then
    traced[$chain]=${BASH_REMATCH[1]}
    inverted[$chain]=${BASH_REMATCH[2]}
    echo "      chain $chain traced: ${traced[$chain]} flops${BASH_REMATCH[4]:+ through ${BASH_REMATCH[4]}}$([ "${inverted[$chain]}" = 1 ] && echo ", inverted")"
  else
    reason=${line#* fails: }
    echo "FAIL  chain $chain cannot be traced: ${reason:-no trace of it in $module}"
    status=1
  fi
done
if [ "$level" = top ]; then
  while read -r line; do
    echo "FAIL  lane chain ${line#trace gc_lane chain }"
    status=1
  done < <(grep -E '^trace gc_lane chain [0-9]+ fails' "$out/trace.txt")
fi

# traced lengths against those given, the lane's for each lane pair of the top
if [ -n "$top_chains$lane_chains" ]; then
  for (( chain = 0; chain < chains; chain += 2 )); do
    if [ "$level" = top ] && [ $chain -eq 0 ]; then
      name=CHECK_TOP_CHAINS
      lengths=$top_chains
    else
      name=CHECK_LANE_CHAINS
      lengths=$lane_chains
    fi
    [ -n "$lengths" ] || continue
    read -r -a given <<< "$lengths"
    [[ "${#given[@]}" -eq 2 && "${given[0]}${given[1]}" =~ ^[0-9]+$ ]] || fail "$name must give two lengths, not '$lengths'"
    for index in 0 1; do
      length=${traced[$(( chain + index ))]:-}
      [ -n "$length" ] || continue
      if [ "$length" -ne "${given[$index]}" ]; then
        echo "FAIL  chain $(( chain + index )) traced through $length flops, where $name gives ${given[$index]}"
        status=1
      fi
    done
  done
fi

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

# Every scan flop must be on a chain, and no spare flop (spare_*) but those
# that an ECO has used.
longest=0
for name in "${modules[@]}"; do
  netlist=$([ "$name" = gc_lane ] && echo lane || echo top)
  line=$(grep -E "^trace $name flops " "$out/trace.txt")
  [[ "$line" =~ ^trace\ $name\ flops\ ([0-9]+)\ on\ chains\ ([0-9]+)\ spares\ off\ ([0-9]+)\ others\ off\ ([0-9]+)(,\ such\ as\ (.*))?$ ]] \
    || fail "no count of the scan flops of $name in $out/trace.txt"
  on_chains=${BASH_REMATCH[2]}
  spares_off=${BASH_REMATCH[3]}
  others_off=${BASH_REMATCH[4]}
  examples=${BASH_REMATCH[6]}
  echo "      spare flops off the chains: $spares_off in the $netlist netlist"
  if [ "$others_off" -gt 0 ] && ! grep -qE "^trace $name chain [0-9]+ fails" "$out/trace.txt"; then
    echo "FAIL  $others_off scan flops of the $netlist netlist are on no chain, such as $examples"
    status=1
  fi
  while read -r spare; do
    if [ "$name" = gc_lane ] || [[ ! " ${used_flops[*]} " =~ \ $spare\  ]]; then
      echo "FAIL  spare flop $spare of the $netlist netlist is on a chain but not in the used spares"
      status=1
    fi
  done < <(sed -n "s/^trace $name spare \(\S*\) on chain .*/\1/p" "$out/trace.txt")
  longest=$(( on_chains > longest ? on_chains : longest ))
done
for length in "${traced[@]}"; do
  longest=$(( length > longest ? length : longest ))
done
[ "$longest" -gt 1 ] || fail "the netlists hold $longest scan flops on their chains"
longest=$(( longest + 64 ))

# shift through every chain with its traced length
plusargs=()
for chain in "${!traced[@]}"; do
  plusargs+=("+length$chain=${traced[$chain]}" "+invert$chain=${inverted[$chain]}")
done
start=$(date +%s)
timeout "${CHECK_TIMEOUT:-900}" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique "${defines[@]}" --top-module scan_shift_tb \
  "$out/cells.v" scripts/scan_clock_gate.v "$out/srams.v" "${sources[@]}" scripts/scan_shift_tb.sv \
  --Mdir "$out/obj" -o shift > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "the bench did not build (see $out/build.log)"; }
built=$(date +%s)
timeout "${CHECK_TIMEOUT:-900}" "$out/obj/shift" +longest=$longest "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/run.log" 2>&1 || fail "the bench did not run to its end (see $out/run.log)"
grep -q '^SCAN DONE' "$out/run.log" || fail "the bench stopped early (see $out/run.log)"
echo "built in $(( built - start )) s, shifted in $(( $(date +%s) - built )) s"

for (( chain = 0; chain < chains; chain++ )); do
  line=$(grep -E "^SCAN chain $chain " "$out/run.log")
  length=$(echo "$line" | sed -n 's/^SCAN chain [0-9]* length \([0-9]*\)$/\1/p')
  if [ -z "$length" ]; then
    echo "FAIL  ${line#SCAN }"
    status=1
  elif [ -z "${traced[$chain]:-}" ]; then
    echo "      chain $chain shifts through $length flops, untraced"
  elif [ "$length" -ne "${traced[$chain]}" ]; then
    echo "FAIL  chain $chain shifts through $length flops, where the trace gives ${traced[$chain]}"
    status=1
  else
    echo "      chain $chain shifts through $length flops"
  fi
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
[ $status -eq 0 ] || fail "a chain is untraced, broken, crossed or of another length than given, or a scan flop is off the chains"
echo "scan shift check of the $level passed: every chain shifts its pattern through in order"
