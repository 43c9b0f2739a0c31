#!/usr/bin/env bash
# Protocol model runs
#
#   run.sh            check both models at their sizes (make model)
#   run.sh mutants    break each rule once and check that its property fails
#
# A run that finds an error, misses a cover, times out or cannot start fails.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${PROTOCOL_BUILD:-$here/../build/protocol}
limit=${PROTOCOL_TIME_LIMIT:-300}
threads=2
mkdir -p "$build" || exit 1

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: $tool not found (apt-get install -y rumur gcc coreutils)" >&2
    exit 1
  fi
done

summary=()
failures=0

# Generate, compile and run one model. Prints PASS, FAIL or the failed property.
# $1 name, $2 source, $3 deadlock mode, remaining arguments: sed expressions
run_model() {
  local name=$1 source=$2 deadlock=$3
  shift 3
  local model=$build/$name.m log=$build/$name.log

  cp "$source" "$model" || return 2
  if [ $# -gt 0 ]; then
    sed -i "$@" "$model" || return 2
    if cmp -s "$source" "$model"; then
      echo "run.sh: $name: edit did not apply" >&2
      return 2
    fi
  fi

  if ! rumur --quiet --threads "$threads" --pack-state off \
       --deadlock-detection "$deadlock" --output "$build/$name.c" "$model" \
       > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log" >&2
    return 2
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    cat "$build/$name.cc.log" >&2
    return 2
  fi

  local start end status
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  seconds=$((end - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    verdict="cut off after ${limit} s"
    return 1
  fi
  if grep -q "No error found" "$log" && [ "$status" -eq 0 ]; then
    verdict=PASS
    return 0
  fi
  verdict=$(grep -A2 "error trace for the error" "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  if [ -z "$verdict" ]; then
    verdict=$(grep -m1 'not hit' "$log" | sed 's/^[[:space:]]*//')
  fi
  [ -n "$verdict" ] || verdict="exit status $status, no verdict in $log"
  return 1
}

check() {
  local name=$1
  echo "run.sh: checking $name"
  states=""; seconds=""; verdict=""
  run_model "$@"
  local status=$?
  [ $status -eq 2 ] && verdict="could not build"
  summary+=("$(printf '%-22s %-8s %10s states %5s s' "$name" \
    "$([ $status -eq 0 ] && echo PASS || echo FAIL)" "${states:-?}" "${seconds:-?}")")
  if [ $status -ne 0 ]; then
    echo "run.sh: $name: $verdict (log $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "run.sh: $name: no error, ${states} states in ${seconds} s"
  fi
}

# Run a broken copy and expect a given property to fail
# $1 name, $2 source, $3 deadlock mode, $4 expected failure (extended regex), rest: sed
mutant() {
  local name=$1 source=$2 deadlock=$3 expect=$4
  shift 4
  echo "run.sh: mutant $name"
  states=""; seconds=""; verdict=""
  run_model "$name" "$source" "$deadlock" "$@"
  local status=$?
  if [ $status -eq 1 ] && echo "$verdict" | grep -Eq "$expect"; then
    summary+=("$(printf '%-34s caught  %s' "$name" "$verdict")")
  else
    [ $status -eq 0 ] && verdict="passed"
    [ $status -eq 2 ] && verdict="could not build"
    summary+=("$(printf '%-34s MISSED  %s' "$name" "$verdict")")
    failures=$((failures + 1))
  fi
}

messages=$here/messages.m
pipeline=$here/pipeline.m
two_slots=(-e '/^-- needs a single window slot/,/^$/d')
# One slot and two cache ways reach the window-full replay. With one way, two
# writes of different contexts never hit in consecutive cycles. The shorter
# response latency keeps the run inside five minutes.
one_slot=(-e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  WAYS: 1;/  WAYS: 2;/'
          -e 's/^  RESPONSE_LATENCY: 8;/  RESPONSE_LATENCY: 6;/'
          -e '/^-- needs two window slots/,/^$/d')

# The plan before the models: no refill hold and no reserved window slot
planned=(-e 's/^  REFILL_HOLD: true;/  REFILL_HOLD: false;/'
         -e 's/^  SLOT_RESERVE: true;/  SLOT_RESERVE: false;/')

case "${1:-model}" in
model)
  check messages "$messages" stuck
  check pipeline "$pipeline" off "${two_slots[@]}"
  check pipeline_one_slot "$pipeline" off "${one_slot[@]}"
  # Show the plan's counterexample again: it must still fail
  mutant pipeline_planned "$pipeline" off "replayed without bound" "${two_slots[@]}" "${planned[@]}"
  ;;
mutants)
  # message model
  mutant m_write_taken_line "$messages" stuck "no lane write to a taken line" \
    -e '/^function owns/,/^end;/s/lines\[l\]\.state = OPEN/lines[l].state != FREE/'
  mutant m_free_on_take "$messages" stuck "reused before its answer|not taken" \
    -e 's/^    lines\[l\]\.state := TAKEN;/    lines[l].state := FREE;/'
  mutant m_two_lines_one_tag "$messages" stuck "last write" \
    -e 's/| (lines\[l\]\.state = FREE & !tag_present(c, contexts\[c\]\.write\.tag)))/| lines[l].state = FREE)/'
  mutant m_record_early "$messages" stuck "record waits for every data write|record visible after" \
    -e 's/count\[c\]\[pending\[c\]\] = 0/count[c][pending[c]] <= 1/'
  mutant m_count_per_context "$messages" stuck "record|overflow|every job completes" \
    -e 's/^      j := outstanding\[0\]\.job;/      j := contexts[c].job % JOBS;/'
  mutant m_error_dropped "$messages" stuck "WRITE_ERROR" \
    -e 's/failed\[c\]\[j\] := failed\[c\]\[j\] | failure;/failed[c][j] := failed[c][j];/'
  mutant m_ready_threshold "$messages" stuck "free slot" \
    -e 's/^  READY_FREE: 2;/  READY_FREE: 1;/'
  mutant m_full_threshold "$messages" stuck "slot limit" \
    -e 's/^  CONTEXT_FULL: 0;/  CONTEXT_FULL: 1;/'
  mutant m_no_demand_eviction "$messages" stuck "deadlock|every job completes" \
    -e 's/(line_full(l) | line_finished(l) | eviction_demand())/(line_full(l) | line_finished(l))/'
  mutant m_idle_with_quarters "$messages" stuck "idle engine" \
    -e 's/contexts\[c\]\.item = 0 & contexts\[c\]\.held = 0 & isundefined(pending\[c\])/contexts[c].item = 0 \& isundefined(pending[c])/'
  mutant m_half_before_ack "$messages" stuck "half 0 not expected" \
    -e 's/^  top_refill = TOP_ACKED$/  top_refill = TOP_ACKED | (refill = ASKING \& top_refill = TOP_IDLE)/'
  mutant m_second_pending "$messages" stuck "." \
    -e 's/& isundefined(contexts\[c\]\.write\.tag) & isundefined(pending\[c\])/\& isundefined(contexts[c].write.tag)/'

  # pipeline model
  mutant p_no_refill_hold "$pipeline" off "replayed without bound" "${two_slots[@]}" \
    -e 's/^  SLOT_RESERVE: false;/  SLOT_RESERVE: true;/'
  mutant p_bank_not_checked "$pipeline" off "stack bank read and written" "${two_slots[@]}" \
    -e 's/if write_bank = read_bank then p5.lost := true; endif;/p5.lost := false;/'
  mutant p_full_ignores_p7 "$pipeline" off "hazard window overflow" "${one_slot[@]}" \
    -e 's/window_count + allocating >= SLOTS/window_count >= SLOTS/'
  mutant p_youngest_first "$pipeline" off "decode order" "${two_slots[@]}" \
    -e 's/if issue = SLOTS & i < window_count & !overlaps_older(i) then/if i < window_count then/' \
    -e 's/if issue = SLOTS & lines\[x\]\.state = FREE & (e\.slot + x) % PAIRS = phase then/if lines[x].state = FREE \& (e.slot + x) % PAIRS = phase then/'
  mutant p_write_taken_line "$pipeline" off "taken line" "${two_slots[@]}" \
    -e '/^function own_line/,/^end;/s/lines\[l\]\.state = OPEN/lines[l].state != FREE/'
  mutant p_free_on_take "$pipeline" off "reused before its answer|not taken" "${two_slots[@]}" \
    -e 's/^    lines\[l\]\.state := TAKEN;/    lines[l].state := FREE;/'
  mutant p_record_on_current_count "$pipeline" off "record waits for every data write" "${two_slots[@]}" \
    -e 's/released\[x\] := contexts\[x\]\.pending & contexts\[x\]\.count\[1 - contexts\[x\]\.job\] = 0;/released[x] := contexts[x].pending \& contexts[x].count[contexts[x].job] = 0;/'
  mutant p_finish_not_held "$pipeline" off "one completion pending" "${two_slots[@]}" \
    -e 's/elsif p6.kind = FINISH & contexts\[p6.context\].pending then/elsif false then/'
  mutant p_round_robin_stuck "$pipeline" off "passed over without bound" "${two_slots[@]}" \
    -e 's/^    last := picked;/    last := last;/'
  ;;
*)
  echo "usage: run.sh [model|mutants]" >&2
  exit 2
  ;;
esac

echo
printf '%s\n' "${summary[@]}"
if [ $failures -ne 0 ]; then
  echo "run.sh: $failures run(s) failed"
  exit 1
fi
echo "run.sh: all runs as expected"
