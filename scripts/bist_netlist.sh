#!/usr/bin/env bash
# Memory BIST simulation of the final netlists
#
# Usage: scripts/bist_netlist.sh [--top TOP_NETLIST] [--engine ENGINE_NETLIST] [--stuck FILE]
# The netlists default to the final ones in build/flow. --stuck arms the
# cells listed in FILE (the format of tests/cases/registers/stuck_cells.txt)
# in the SRAM models. OUT moves the work folder, THREADS bounds the build
# (default 2).
set -uo pipefail
cd "$(dirname "$0")/.."
out=$(realpath -m "${OUT:-build/bist_netlist}")
threads=${THREADS:-2}
top_netlist=build/flow/hessonite_deser/9_final.v
engine_netlist=build/flow/deser_engine/9_final.v
stuck=""
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
started=$(date +%s)

# End every failure with the verdict line
fail() {
  echo "bist_netlist: $*"
  echo "BIST NETLIST FAIL cannot check: $*, $(( $(date +%s) - started )) s"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 needs a value"
  case "$1" in
    --top) top_netlist=${2:-}; shift 2 ;;
    --engine) engine_netlist=${2:-}; shift 2 ;;
    --stuck) stuck=${2:-}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
for tool in verilator yosys python3 md5sum timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
for file in "$top_netlist" "$engine_netlist" ${stuck:+"$stuck"}; do
  [ -r "$file" ] || fail "no file $file"
done
mkdir -p "$out/netlists" "$out/models" || fail "cannot make $out"
echo "bist_netlist: top netlist $top_netlist, engine netlist $engine_netlist"

# Drop the filler and tap instances, which have no function and no model
grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$top_netlist" > "$out/netlists/top.v" || fail "cannot read $top_netlist"
grep -v -E '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$engine_netlist" > "$out/netlists/engine.v" || fail "cannot read $engine_netlist"

# Count the macros: each engine instance holds the engine netlist's own
grep -q '^ *module hessonite_deser *(' "$out/netlists/top.v" || fail "$top_netlist has no module hessonite_deser"
grep -q '^ *module deser_engine *(' "$out/netlists/engine.v" || fail "$engine_netlist has no module deser_engine"
macro_pattern='^ *(fakeram|fakeregfile)_[0-9x]+ +[^ ]+ +\('
engines=$(grep -c -E '^ *deser_engine +[^ ]+ +\(' "$out/netlists/top.v")
engine_macros=$(grep -c -E "$macro_pattern" "$out/netlists/engine.v")
top_macros=$(grep -c -E "$macro_pattern" "$out/netlists/top.v")
macros=$(( engines * engine_macros + top_macros ))
echo "bist_netlist: $engines engines of $engine_macros macros and $top_macros macros at the top, $macros in all"
[ "$macros" -eq 42 ] || fail "the netlists hold $macros macros, not 42"

# Build the cell models from the kit's Liberty, every threshold flavour
echo "bist_netlist: reading cell functions from Liberty"
script=""
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no Liberty of the $group $flavour cells in $platform/lib/NLDM"
    script+="read_liberty -ignore_miss_func $library; "
  done
done
yosys -q -l "$out/models/cells.log" -p "$script write_verilog -noattr $out/models/cells.v" > /dev/null 2>&1 ||
  fail "Yosys did not read the Liberty (see $out/models/cells.log)"

# Write the clock gate models, and check that every cell has a model
macro_models=(macros/*.sv)
python3 scripts/scan_shift/make_models.py --netlists "$out/netlists/top.v" "$out/netlists/engine.v" \
  --models "$out/models/cells.v" "${macro_models[@]}" --out "$out/models/clock_gates.sv" || fail "a cell has no model"

# Build with Verilator, unless the same sources were built before
sources=(tb/tb_cases.sv tb/tb_register_host.sv tb/tb_tap_host.sv scripts/bist_netlist_bench.sv
  "$out/netlists/top.v" "$out/netlists/engine.v" "$out/models/cells.v" "$out/models/clock_gates.sv"
  "${macro_models[@]}")
fingerprint=$( (md5sum "${sources[@]}"; verilator --version) | md5sum | cut -d' ' -f1)
build_seconds=reused
if [ -x "$out/obj/bist_netlist" ] && [ "$(cat "$out/obj/fingerprint" 2>/dev/null)" = "$fingerprint" ]; then
  echo "bist_netlist: sources unchanged, reusing the build in $out/obj"
else
  echo "bist_netlist: building with Verilator on $threads threads"
  build_start=$(date +%s)
  rm -rf "$out/obj"
  if ! timeout 5400 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
      --top-module bist_netlist_bench --Mdir "$out/obj" -o bist_netlist -CFLAGS -O1 \
      "${sources[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "Verilator did not build the bench (see $out/build.log)"
  fi
  echo "$fingerprint" > "$out/obj/fingerprint"
  build_seconds="$(( $(date +%s) - build_start )) s"
  echo "bist_netlist: built in $build_seconds"
fi

# Give a run with stuck cells a case folder of its own. The SRAM models read
# tests/cases/NAME/stuck_cells.txt from the working folder for +test=NAME.
run=$out/run
plusargs=()
if [ -n "$stuck" ]; then
  run=$out/stuck_$(basename "$stuck" .txt)
fi
rm -rf "$run"
mkdir -p "$run"
if [ -n "$stuck" ]; then
  mkdir -p "$run/tests/cases/stuck"
  cp "$stuck" "$run/tests/cases/stuck/stuck_cells.txt"
  plusargs+=(+test=stuck)
  listed=$(grep -c -E '^ *[0-9]+ +[^ ]+ +[0-9]+ +[0-9]+ +[0-9]+' "$stuck")
  [ "$listed" -gt 0 ] || fail "$stuck lists no stuck cell"
  echo "bist_netlist: arming the stuck cells of $stuck ($listed)"
fi

# Simulate
echo "bist_netlist: simulating in $run"
simulation_start=$(date +%s)
(cd "$run" && timeout 1800 stdbuf -oL "$out/obj/bist_netlist" "${plusargs[@]}") 2>&1 | tee "$run/simulation.log"
status=${PIPESTATUS[0]}
simulation_seconds=$(( $(date +%s) - simulation_start ))
[ "$status" -eq 124 ] && fail "the simulation ran past 1800 s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

# Every listed cell must have armed its model
if [ -n "$stuck" ]; then
  armed=$(grep -c ": word [0-9]* bit [0-9]* stuck at [01] (macro [0-9]*)$" "$run/simulation.log")
  [ "$armed" -eq "$listed" ] || fail "$armed of the $listed stuck cells in $stuck armed a model"
fi

# Read the verdict
result=$(grep -E "^bist_netlist: result [0-9]+ errors, fail bits .*, BIST ([0-9]+ cycles|not done)$" "$run/simulation.log")
[ "$(printf '%s\n' "$result" | grep -c .)" -eq 1 ] || fail "the simulation printed no result line"
errors=$(sed -E 's/^bist_netlist: result ([0-9]+) errors.*/\1/' <<< "$result")
failed=$(sed -E 's/^bist_netlist: result [0-9]+ errors, fail bits (.*), BIST ([0-9]+ cycles|not done)$/\1/' <<< "$result")
case "$result" in
  *" not done") timing="not done in STATUS" ;;
  *) timing="done in STATUS $(sed -E 's/.*, BIST ([0-9]+) cycles$/\1/' <<< "$result") cycles after the start" ;;
esac
seconds="$(( $(date +%s) - started )) s (build $build_seconds, simulation $simulation_seconds s)"
figures="$macros macros checked, $timing, $seconds"
if [ "$errors" -eq 0 ] && [ "$failed" = none ]; then
  echo "BIST NETLIST PASS no fail bit, $figures"
  exit 0
fi
reasons=()
case "$errors" in
  0) ;;
  1) reasons+=("1 failed check") ;;
  *) reasons+=("$errors failed checks") ;;
esac
case "$failed" in
  none) ;;
  *,*) reasons+=("fail bits $failed") ;;
  *) reasons+=("fail bit $failed") ;;
esac
echo "BIST NETLIST FAIL $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g'); $figures"
exit 1
