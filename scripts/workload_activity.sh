#!/usr/bin/env bash
# Switching activity of the workload run
#
# Usage: scripts/workload_activity.sh
# Builds the bench with Verilator, runs the workload once for its
# measurement window, runs it again with a VCD dump of 2,000 cycles from the
# window's start, and writes each level's net activity under OUT
# (build/activity).
set -uo pipefail
cd "$(dirname "$0")/.."
out=${OUT:-build/activity}
cycles=${CYCLES:-2000}
threads=${THREADS:-2}

fail() {
  echo "workload_activity: FAIL $*"
  exit 1
}

for tool in verilator python3; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
mkdir -p "$out"

# List the bench's sources as signoff builds them
python3 - > "$out/files.txt" <<'EOF' || fail "cannot list the sources"
import json
design = json.load(open("designs/hessonite_deser.json"))
for name in design["macros"]:
    if name != "deser_engine":
        print("macros/" + name + ".sv")
for path in design["files"] + design["bench"]["files"]:
    print(path)
EOF
period=$(python3 -c 'import json; print(json.load(open("designs/hessonite_deser.json"))["clocks"][0]["period_ns"])')
mapfile -t sources < "$out/files.txt"

# Build the bench inside the dump wrapper
echo "workload_activity: building the bench with tracing"
if ! verilator --binary --timing --trace -Wno-fatal -j "$threads" --Mdir "$out/obj" \
    --top-module workload_dump scripts/workload_dump.vlt scripts/workload_cells.v "${sources[@]}" scripts/workload_dump.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "Verilator did not build the bench (see $out/build.log)"
fi

# Run the workload whole for its window
echo "workload_activity: workload run"
"$out/obj/Vworkload_dump" +test=workload +period_ns="$period" > "$out/workload.log" 2>&1
grep -q "^BENCH PASS" "$out/workload.log" || fail "the workload run did not pass (see $out/workload.log)"
start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$out/workload.log")
[ -n "$start" ] || fail "the workload run printed no window_start_ns"
grep "^FIGURE" "$out/workload.log"

# Run it again with the dump
length=$(python3 -c "print($cycles * $period)")
echo "workload_activity: dumping $cycles cycles from $start ns"
"$out/obj/Vworkload_dump" +test=workload +period_ns="$period" +dump_from_ns="$start" +dump_ns="$length" \
  +dump_file="$out/workload.vcd" > "$out/dump.log" 2>&1
grep -q "^workload_dump: dumped" "$out/dump.log" || fail "the dump run did not finish its window (see $out/dump.log)"
ls -l "$out/workload.vcd"

# Count each net's toggles
python3 scripts/vcd_activity.py "$out/workload.vcd" --scope workload_dump.bench.dut --engine u_engine0 \
  --period-ns "$period" --top-out "$out/hessonite_deser.activity" --engine-out "$out/deser_engine.activity" ||
  fail "cannot read $out/workload.vcd"
echo "workload_activity: PASS activity of both levels written under $out"
