#!/usr/bin/env bash
# Scan shift simulation of a stitched level
# Usage: scripts/scan_shift.sh deser_engine|hessonite_deser
# DATABASE and CHAINS name another database or chain record, OUT another
# work folder; THREADS bounds the build (default 2).
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-${LEVEL:-}}
if [[ $level != deser_engine && $level != hessonite_deser ]]; then
  echo "scan_shift: FAIL give the level, deser_engine or hessonite_deser"
  exit 1
fi
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}
database=${DATABASE:-build/flow/$level/9_final.odb}
chains=${CHAINS:-build/flow/$level/scan_chains.json}
engine_database=${ENGINE_DATABASE:-build/flow/deser_engine/9_final.odb}
out=${OUT:-build/scan_shift/$level}
platform=$FLOW_HOME/platforms/asap7
started=$(date +%s)

# Report the verdict on every exit, so that no failure passes silently
verdict() {
  local status=$?
  if [[ $status -ne 0 ]]; then
    echo "SCAN SHIFT FAIL: $level, stopped with status $status after $(( $(date +%s) - started )) s"
  fi
}
trap verdict EXIT

for tool in openroad yosys verilator python3; do
  command -v "$tool" >/dev/null || { echo "scan_shift: missing tool $tool"; exit 1; }
done
for file in "$database" "$chains"; do
  [[ -f $file ]] || { echo "scan_shift: missing $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Write the netlists: the level's own, and the engine's for the top
echo "scan_shift: writing the netlist of $level from $database"
DATABASE=$database NETLIST=$out/$level.v openroad -no_init -exit -threads 1 scripts/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1
netlists=("$out/$level.v")
if [[ $level == hessonite_deser ]]; then
  [[ -f $engine_database ]] || { echo "scan_shift: missing $engine_database"; exit 1; }
  echo "scan_shift: writing the engine's netlist from $engine_database"
  DATABASE=$engine_database NETLIST=$out/deser_engine.v openroad -no_init -exit -threads 1 scripts/scan_shift/write_netlist.tcl >> "$out/netlist.log" 2>&1
  netlists+=("$out/deser_engine.v")
fi

# Cell models from the kit's Liberty, every threshold flavour
echo "scan_shift: reading cell functions from Liberty"
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=($(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1))
  done
done
script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null

# SRAM models: the project's own
macros=(macros/*.sv)
python3 scripts/scan_shift/make_models.py --netlists "${netlists[@]}" --models "$out/cells.v" "${macros[@]}" --out "$out/clock_gates.sv"
python3 scripts/scan_shift/make_bench.py --chains "$chains" --netlist "$out/$level.v" --top "$level" --out "$out/scan_shift_bench.sv"

# Build with Verilator
echo "scan_shift: building with Verilator on $threads threads"
build_start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_bench --Mdir "$out/obj" -o scan_shift \
  -CFLAGS -O1 \
  "$out/scan_shift_bench.sv" "${netlists[@]}" "$out/cells.v" "$out/clock_gates.sv" "${macros[@]}" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
echo "scan_shift: built in $(( $(date +%s) - build_start )) s"

# Shift
run_start=$(date +%s)
"$out/obj/scan_shift" | tee "$out/run.log"
echo "scan_shift: simulated in $(( $(date +%s) - run_start )) s"
last=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out/run.log" | tail -1 || true)
trap - EXIT
if [[ $last == "SCAN SHIFT PASS"* ]]; then
  echo "scan_shift: $level passes, $(( $(date +%s) - started )) s in all"
  exit 0
fi
[[ -n $last ]] || echo "SCAN SHIFT FAIL: $level, the simulation printed no verdict"
exit 1
