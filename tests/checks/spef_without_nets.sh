#!/usr/bin/env bash
# Bad engine parasitics: a SPEF whose names match no net
# Flat timing must find every engine copy's drivers unannotated.
# Usage: tests/checks/spef_without_nets.sh INPUT.spef OUTPUT.spef
set -euo pipefail
input=$1
output=$2

# Prefix every name in the name map, as a SPEF of another netlist would read
mkdir -p "$(dirname "$output")"
awk '/^\*NAME_MAP/ { map = 1; print; next }
     map && /^\*[0-9]+ / { $2 = "absent_" $2; print; next }
     { map = 0; print }' "$input" > "$output"
echo "spef_without_nets: wrote $output with every mapped name of $input prefixed"
