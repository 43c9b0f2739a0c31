#!/usr/bin/env bash
# Hand-off views read back
#
# Usage: scripts/views_check.sh
# Reads each LEF and Liberty of the views back in a session of its own,
# times the top with the engine's models and the top's own model, and
# compares their late arrivals with flat timing of the views' netlists and
# SPEF, one engine copy flat at a time. VIEWS moves the views (build/views), OUT the logs, CORNERS the
# corners (SS TT FF).
set -uo pipefail
cd "$(dirname "$0")/.."
started=$(date +%s)

views=${VIEWS:-build/views}
out=${OUT:-build/views_check}
corners=${CORNERS:-SS TT FF}
threads=${THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
engine=$views/deser_engine
top=$views/hessonite_deser

# Margin on the late arrivals: the core clock's setup uncertainty, 35 ps,
# so that a model's error stays inside what the constraints already keep
# back. On r35 the engine's models read -16.4 to +32.3 ps from flat timing
# over SS, TT and FF, and 99% of their arrivals within 17 ps. The widest,
# +32.3 ps at SS, are the desc_req_row outputs, which the model puts later.
margin=35

fail() {
  echo "views_check: FAIL cannot run: $*"
  exit 1
}

# Check the tools
for tool in sta openroad tclsh python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
mkdir -p "$out"
cp scripts/views_check.tcl "$out/views_check.tcl"
failed=0

# Run one step in a session of its own; it must print its done line
session() {
  local label=$1 tool=$2
  shift 2
  local log=$out/$label.log
  local command
  case $tool in
    openroad) command=(openroad -no_init -exit -threads "$threads" "$out/views_check.tcl") ;;
    sta) command=(sta -no_init -no_splash -threads "$threads" -exit "$out/views_check.tcl") ;;
    tclsh) command=(tclsh "$out/views_check.tcl") ;;
  esac
  echo "views_check: $label: started, log in $log"
  env LABEL="$label" "$@" timeout 3h "${command[@]}" > "$log" 2>&1
  local status=$?
  grep "^views_check: $label: " "$log"
  if [ "$status" -ne 0 ] || ! grep -q "^views_check: $label: done" "$log"; then
    grep -E "^Error|Segmentation|Aborted" "$log" | head -5
    grep -q "^views_check: $label: FAIL" "$log" || echo "views_check: $label: FAIL the session stopped before the end (exit $status)"
    failed=$((failed + 1))
    return 1
  fi
}

# Read each abstract back
session engine_lef openroad STEP=lef LEVEL=deser_engine LEF=$engine/deser_engine.lef NETLIST=$engine/deser_engine.v
session top_lef openroad STEP=lef LEVEL=hessonite_deser LEF=$top/hessonite_deser.lef NETLIST=$top/hessonite_deser.v

# Join the boundary nets as flat timing does, and give each engine copy a
# netlist of its own for the flat runs
boundary=$out/boundary.spef
if ! python3 scripts/flat_timing.py "$top/hessonite_deser.spef" "$engine/deser_engine.spef" "$boundary" > "$out/boundary.log" 2>&1 \
    || ! python3 scripts/views_flat.py "$engine/deser_engine.v" "$top/hessonite_deser.v" "$boundary" "$out/flat" >> "$out/boundary.log" 2>&1; then
  cat "$out/boundary.log"
  fail "cannot prepare the flat runs from $top and $engine"
fi
grep "^views_flat: " "$out/boundary.log"

# Time each corner three ways, then compare
for corner in $corners; do
  case $corner in
    SS) role=slow ;;
    TT) role=typical ;;
    FF) role=fast ;;
    *) fail "unknown corner $corner" ;;
  esac
  hierarchy=$out/hierarchy_$corner.arrivals
  model=$out/model_$corner.arrivals
  rm -f "$hierarchy" "$model"
  session "hierarchy_$corner" sta STEP=hierarchy CORNER=$corner ARRIVALS=$hierarchy \
    ENGINE_LIBERTY=$engine/deser_engine_$role.lib ENGINE_NETLIST=$engine/deser_engine.v \
    TOP_NETLIST=$top/hessonite_deser.v TOP_SPEF=$top/hessonite_deser.spef
  session "model_$corner" sta STEP=model CORNER=$corner ARRIVALS=$model \
    TOP_LIBERTY=$top/hessonite_deser_$role.lib TOP_NETLIST=$top/hessonite_deser.v
  flats=()
  for copy in u_engine0 u_engine1 u_engine2 u_engine3; do
    flat=$out/flat_${corner}_$copy.arrivals
    rm -f "$flat"
    flats+=("$flat")
    session "flat_${corner}_$copy" sta STEP=flat CORNER=$corner COPY=$copy \
      HIERARCHY_ARRIVALS=$hierarchy ARRIVALS=$flat \
      ENGINE_LIBERTY=$engine/deser_engine_$role.lib ENGINE_NETLIST=$engine/deser_engine.v \
      ENGINE_FLAT_NETLIST=$out/flat/deser_engine_flat.v TOP_COPY_NETLIST=$out/flat/hessonite_deser_$copy.v \
      ENGINE_SPEF=$engine/deser_engine.spef TOP_SPEF=$top/hessonite_deser.spef BOUNDARY_SPEF=$out/flat/boundary_$copy.spef
  done
  session "compare_$corner" tclsh STEP=compare MARGIN=$margin \
    HIERARCHY_ARRIVALS=$hierarchy MODEL_ARRIVALS=$model FLAT_ARRIVALS="${flats[*]}"
done

minutes=$(( ($(date +%s) - started + 59) / 60 ))
if [ "$failed" -gt 0 ]; then
  echo "views_check: FAIL in $failed sessions over the abstracts and corners ($corners), $minutes min"
  exit 1
fi
echo "views_check: PASS both abstracts, and the models within $margin ps of flat timing at $corners, $minutes min"
