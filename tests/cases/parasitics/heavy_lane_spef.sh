#!/usr/bin/env bash
set -euo pipefail
source_spef=${1:?lane SPEF}
target_spef=${2:?copy to write}
# every capacitance ten times too large
grep -q '^\*C_UNIT 1 PF' "$source_spef"
sed -e 's/^\*C_UNIT 1 PF/*C_UNIT 10 PF/' "$source_spef" > "$target_spef"
