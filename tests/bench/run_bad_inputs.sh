#!/usr/bin/env bash
# Bad inputs of the testbench's checks
#
# Usage: tests/bench/run_bad_inputs.sh [NAME...]
# Builds the bench on a patched copy of the RTL and the bench, or on them as
# they are, runs one run with the listed plusargs and requires BENCH FAIL with
# the expected line (README.rst). Output goes to OUT (build/tests/bench).
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$(realpath -m "${OUT:-build/tests/bench}")
threads=${THREADS:-3}

# name, patch of the RTL or the bench (or -), change of the run's cases (or -), plusargs,
# expected line
inputs=(
  "stuck_cell_elsewhere|-|macro_22|+test=registers|register 1010 reads 00200040, expected 00400040"
  "stuck_cell_missing|-|no_stuck_cells|+test=registers|no stuck cell listed for the BIST run"
  "bist_compare_off|bist_compare_off.patch|-|+test=registers|register 1010 reads 00000000, expected 00200040"
  "bist_never_done|bist_never_done.patch|-|+test=bist|BIST not done after 200 STATUS reads"
  "line_flush_at_allocation|line_flush_at_allocation.patch|-|+test=registers|times without line pressure"
  "reset_cut_stream_discards|reset_cut_stream_discards.patch|-|+test=resets|whose first beat came in the first cycle after rst_n, has no record"
  "tap_reset_by_core_reset|tap_reset_by_core_reset.patch|-|+test=resets|BYPASS shifted"
  "tap_reset_unsynchronized|tap_reset_unsynchronized.patch|-|+test=resets|IDCODE after TMS low in the first two tck cycles after trst_n reads"
  "write_master_reset_by_port|write_master_reset_by_port.patch|-|+test=resets|is not written, expected"
  "irq_enable_bit4_fixed|irq_enable_bit4_fixed.patch|-|+test=resets|register 1005 reads 0000000b, expected 0000001b"
  "register_request_late|register_request_late.patch|-|+test=resets|no register request in the first reg_clk cycle after reg_rst_n"
  "register_reset_before_writes|register_reset_before_writes.patch|-|+test=resets|reg_rst_n asserted during a write outside traffic"
  "refill_pick_skips_last_owner|refill_pick_skips_last_owner.patch|-|+test=refills|more than on engine 1 beside two others"
  "end_ready_without_beat|end_ready_without_beat.patch|-|+test=malformed|host bytes wrong in all"
  "slot_limit_off|slot_limit_off.patch|-|+test=malformed|under the slot limit"
  "slot_limit_off_one_context|slot_limit_off_one_context.patch|-|+test=malformed|(stream 02): last beat"
  "end_ready_one_context|end_ready_one_context.patch|-|+test=malformed|outside every job"
  "child_count_without_split|child_count_without_split.patch|-|+test=malformed|phase 10: 3 of 3 failed jobs report bytes decoded other than the model's"
  "completion_entry_falls_back|completion_entry_falls_back.patch|-|+test=workload|items per cycle in the window, below 0.9"
  "register_ack_one_cycle|register_ack_one_cycle.patch|-|+test=nesting|with reg_req held after reg_ack rose"
)

fail() {
  echo "run_bad_inputs: FAIL $*"
  exit 1
}

for tool in verilator python3 patch; do
  command -v "$tool" >/dev/null 2>&1 || fail "cannot run: $tool is not installed"
done
rm -rf "$out/plain"
mkdir -p "$out"

# List the bench's sources as signoff builds them, relative to a source root
python3 - > "$out/files.txt" <<'EOF' || fail "cannot list the sources"
import json
design = json.load(open("designs/hessonite_deser.json"))
for name in design["macros"]:
    if name != "deser_engine":
        print("macros/" + name + ".sv")
for path in design["files"]:
    print(path)
for path in design["bench"]["files"]:
    print(path)
EOF
period=$(python3 -c 'import json; print(json.load(open("designs/hessonite_deser.json"))["clocks"][0]["period_ns"])')

# Build the bench from one source tree into a folder
build() {
  local source=$1
  local folder=$2
  local sources=()
  while read -r path; do
    sources+=("$source/$path")
  done < "$out/files.txt"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --Mdir "$folder/obj" \
    --top-module tb_hessonite_deser -o bench "$root/scripts/workload_cells.v" "${sources[@]}" \
    > "$folder/build.log" 2>&1
}

selected=("$@")
passed=0
failed=0
for entry in "${inputs[@]}"; do
  IFS='|' read -r name patch change plusargs expected <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"

  # Copy the sources and apply the patch
  source=$root
  if [ "$patch" != "-" ]; then
    source=$folder/source
    mkdir -p "$source"
    cp -r rtl macros tb "$source/"
    if ! patch -s -p1 -d "$source" < "tests/bench/$patch"; then
      echo "run_bad_inputs: FAIL $name: $patch does not apply"
      failed=$((failed + 1))
      continue
    fi
  fi

  # Copy the run's cases and change them; the bench and the models read them from the
  # folder they run in
  workdir=$root
  if [ "$change" != "-" ]; then
    workdir=$folder/work
    test=${plusargs#+test=}
    test=${test%% *}
    mkdir -p "$workdir/tests/cases"
    cp -r "tests/cases/$test" "$workdir/tests/cases/"
    case "$change" in
      macro_22) sed -i 's/^21 /22 /' "$workdir/tests/cases/$test/stuck_cells.txt" ;;
      no_stuck_cells) rm -f "$workdir/tests/cases/$test/stuck_cells.txt" ;;
      *) fail "unknown change $change" ;;
    esac
  fi

  # Build the bench, once for all inputs on the RTL as it is
  bench=$folder
  [ "$patch" = "-" ] && bench=$out/plain
  if [ ! -x "$bench/obj/bench" ]; then
    echo "run_bad_inputs: building $name"
    mkdir -p "$bench"
    if ! build "$source" "$bench"; then
      tail -20 "$bench/build.log"
      echo "run_bad_inputs: FAIL $name: the bench does not build"
      failed=$((failed + 1))
      continue
    fi
  fi

  # Run where the bench finds tests/cases
  echo "run_bad_inputs: running $name: $plusargs"
  read -r -a arguments <<< "$plusargs"
  (cd "$workdir" && "$bench/obj/bench" "${arguments[@]}" "+period_ns=$period") > "$folder/run.log" 2>&1
  if grep -q "^BENCH FAIL" "$folder/run.log" && grep -qF "$expected" "$folder/run.log"; then
    grep -F "$expected" "$folder/run.log" | head -1
    echo "run_bad_inputs: pass $name"
    passed=$((passed + 1))
  else
    tail -5 "$folder/run.log"
    echo "run_bad_inputs: FAIL $name: no BENCH FAIL with '$expected'"
    failed=$((failed + 1))
  fi
done

echo "run_bad_inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
