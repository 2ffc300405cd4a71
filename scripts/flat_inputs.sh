# netlists and SPEF files of a flat run, with their MD5 sums
list_flat_inputs() {
  echo "top netlist    ${CHECK_TOP_NETLIST:-}"
  echo "lane netlist   ${CHECK_LANE_NETLIST:-}"
  echo "top SPEF       ${CHECK_TOP_SPEF:-}"
  echo "lane SPEF      ${CHECK_LANE_SPEF:-}"
  echo "data           ${CHECK_DATA:-final}"
  echo
  echo "files read, with their MD5 sums"
  {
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
