#!/usr/bin/env bash
# Flat timing across the hierarchy
#
# Usage: scripts/flat_timing.sh
# Times the top's final netlist with every engine copy from the engine's
# final netlist and each level's SPEF, in sta, one session for each mode
# and corner. The inputs can be moved with ENGINE_NETLIST, ENGINE_SPEF,
# TOP_NETLIST and TOP_SPEF, the runs with MODES and CORNERS, and the
# reports with OUT.
#
# FLAT_DEVELOPMENT=1 times a top that has no routed database yet: its
# netlist is written from TOP_DATABASE (the top's 6_shift.odb) and its nets
# stay unannotated. Such a run always fails.
set -uo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)

engine=build/flow/deser_engine
top=build/flow/hessonite_deser
development=${FLAT_DEVELOPMENT:-0}
out=${OUT:-build/flat_timing}
threads=${THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_DEVELOPMENT=$development
export ENGINE_NETLIST=${ENGINE_NETLIST:-$engine/9_final.v}
export ENGINE_SPEF=${ENGINE_SPEF:-$engine/9_final.spef}
export TOP_SPEF=${TOP_SPEF:-$top/9_final.spef}
written_netlist=""
if [ "$development" = 1 ]; then
  out=${OUT:-build/flat_timing/development}
  written_netlist=$out/hessonite_deser_6_shift.v
  export TOP_NETLIST=${TOP_NETLIST:-$written_netlist}
  export TOP_SPEF=""
else
  export TOP_NETLIST=${TOP_NETLIST:-$top/9_final.v}
fi

fail() {
  echo "flat_timing: FAIL cannot run: $*"
  exit 1
}

# Check the tools and the inputs
for tool in sta openroad python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
for file in constraints/hessonite_deser.func.sdc constraints/deser_engine.func.sdc "$ENGINE_NETLIST" "$ENGINE_SPEF"; do
  [ -r "$file" ] || fail "no file $file"
done
if [ "$development" != 1 ]; then
  [ -r "$TOP_NETLIST" ] || fail "no file $TOP_NETLIST"
  [ -r "$TOP_SPEF" ] || fail "no file $TOP_SPEF"
fi

# The specification's limits name no corners of their own, so the runs
# take signoff's slow and fast corners. A corner table there must be read
# here before this script can pass.
if grep -q '^\[\[corner\]\]' signoff/*.limits.toml; then
  fail "the limits name corners of their own; set CORNERS from them"
fi
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
mkdir -p "$out"

# Write the development netlist from the placed top, unless one is named
database=${TOP_DATABASE:-$top/6_shift.odb}
if [ "$TOP_NETLIST" = "$written_netlist" ]; then
  [ -r "$database" ] || fail "no file $database"
fi
if [ "$TOP_NETLIST" = "$written_netlist" ] && [ "$database" -nt "$TOP_NETLIST" ]; then
  echo "flat_timing: writing $TOP_NETLIST from $database"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$TOP_NETLIST" > "$out/write_netlist.tcl"
  openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write $TOP_NETLIST (see $out/write_netlist.log)"
fi
if [ "$development" = 1 ]; then
  echo "flat_timing: development run on $TOP_NETLIST with the top's nets unannotated; it cannot pass"
fi
echo "flat_timing: engine $ENGINE_NETLIST with $ENGINE_SPEF, top $TOP_NETLIST with ${TOP_SPEF:-no SPEF}"

# Join the two parts of every net across an engine boundary, which sta
# would otherwise time with the driver's part alone
export BOUNDARY_SPEF=""
if [ "$development" != 1 ]; then
  BOUNDARY_SPEF=$out/boundary.spef
  python3 scripts/flat_timing.py "$TOP_SPEF" "$ENGINE_SPEF" "$BOUNDARY_SPEF" || fail "cannot join the boundary nets"
fi

# Time each mode and corner in a session of its own, from a copy of the
# script, since sta reads its script as it goes
cp scripts/flat_timing.tcl "$out/flat_timing.tcl"
failed=0
summary=()
for mode in $modes; do
  for corner in $corners; do
    run=$out/$mode/$corner
    mkdir -p "$run"
    echo "flat_timing: timing $mode at $corner, log in $run/sta.log"
    MODE=$mode CORNER=$corner OUT=$run timeout 3h sta -no_init -no_splash -threads "$threads" -exit "$out/flat_timing.tcl" > "$run/sta.log" 2>&1
    status=$?
    grep "^flat_timing: " "$run/sta.log"
    [ "$status" -eq 0 ] || failed=$((failed + 1))

    # A session that stopped early fails the run
    if ! grep -q "^flat_timing: $mode $corner: done" "$run/sta.log"; then
      grep -E "^Error|Segmentation|Aborted" "$run/sta.log" | head -5
      echo "flat_timing: FAIL $mode $corner: sta stopped before the end (exit $status)"
      continue
    fi
    summary+=("$(grep -m1 "^flat_timing: $mode $corner: setup WNS" "$run/sta.log" | sed 's/^flat_timing: //')")

    # So do errors, and names left unmatched while linking or reading parasitics
    errors=$(grep -c "^Error" "$run/sta.log")
    unmatched=$(grep -E "Warning.*not found" "$run/sta.log" | grep -cvE "module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found")
    if [ "$errors" -gt 0 ] || [ "$unmatched" -gt 0 ]; then
      grep -E "^Error|Warning.*not found" "$run/sta.log" | grep -vE "module (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* not found" | head -5
      echo "flat_timing: FAIL $mode $corner: $errors errors and $unmatched unmatched names in sta.log"
      [ "$status" -ne 0 ] || failed=$((failed + 1))
    fi
  done
done

# Summarize every run
minutes=$(( ($(date +%s) - started + 59) / 60 ))
echo "flat_timing: summary"
for line in "${summary[@]}"; do
  echo "flat_timing:   $line"
done
if [ "$failed" -gt 0 ]; then
  echo "flat_timing: FAIL in $failed of the runs over modes ($modes) and corners ($corners), $minutes min"
  exit 1
fi
echo "flat_timing: PASS modes ($modes) and corners ($corners), $minutes min"
