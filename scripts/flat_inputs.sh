# constraints/NAME.MODE.sdc of a level, as the Tcl scripts name it
constraints_file() {
  if [ "$1" = gc_lane ]; then
    echo "constraints/${CHECK_LANE_CONSTRAINTS:-gc_lane}.$2.sdc"
  else
    echo "constraints/${CHECK_TOP_CONSTRAINTS:-sequim_gc}.$2.sdc"
  fi
}

# netlists, SPEF files and the constraints given of a flat run, with their
# MD5 sums
list_flat_inputs() {
  echo "constraints    $*"
  echo "top netlist    ${CHECK_TOP_NETLIST:-}"
  echo "lane netlist   ${CHECK_LANE_NETLIST:-}"
  echo "top SPEF       ${CHECK_TOP_SPEF:-}"
  echo "lane SPEF      ${CHECK_LANE_SPEF:-}"
  echo "data           ${CHECK_DATA:-final}"
  echo
  echo "files read, with their MD5 sums"
  {
    printf '%s\n' "$@"
    echo "${CHECK_TOP_NETLIST:-}"
    echo "${CHECK_LANE_NETLIST:-}"
    for name in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
      echo "${CHECK_TOP_SPEF:-}" | sed "s/{corner}/$name/g"
      echo "${CHECK_LANE_SPEF:-}" | sed "s/{corner}/$name/g"
    done
  } | awk '!seen[$0]++' | while read -r path; do
    if [ ! -r "$path" ]; then
      echo "  missing                           $path"
    elif [ -L "$path" ]; then
      target=$(readlink "$path")
      echo "  $(md5sum < "$path" | cut -d' ' -f1)  $path, a link to ${target#"$PWD"/}"
    else
      md5sum "$path" | sed 's/^/  /'
    fi
  done
}
