#!/usr/bin/env bash
# Continuous integration suite
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()
pids=()

# Start one part in the background with its own log
start() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" ) > "build/ci/$name.log" 2>&1 &
  pids+=($!)
  names+=("$name")
}

# Run the model's own tests first, since the cases rest on it
echo "ci: model tests"
if python3 -m unittest discover -s model > build/ci/model_tests.log 2>&1; then
  echo "ci: pass model_tests"
  passed=$((passed + 1))
else
  tail -20 build/ci/model_tests.log
  echo "ci: FAIL model_tests"
  failed=$((failed + 1))
fi

# Check that the committed cases are what the generator writes
echo "ci: generated cases"
rm -rf build/ci/cases
if python3 model/gen_cases.py build/ci/cases > build/ci/cases.log 2>&1 && diff -r -q tests/cases build/ci/cases -x README.rst > build/ci/cases.diff 2>&1; then
  echo "ci: pass cases"
  passed=$((passed + 1))
else
  tail -20 build/ci/cases.log build/ci/cases.diff
  echo "ci: FAIL cases"
  failed=$((failed + 1))
fi

# Sign-off's function checks with coverage at both levels, and the engine flow, side by side
start signoff_engine signoff run signoff/deser_engine.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/ci/deser_engine_function
start signoff_top signoff run signoff/hessonite_deser.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/ci/hessonite_deser_function
start flow make ci-flow
start spacing_floor_bad make spacing-floor-bad

for index in "${!pids[@]}"; do
  name=${names[$index]}
  if wait "${pids[$index]}"; then
    tail -3 "build/ci/$name.log"
    echo "ci: pass $name"
    passed=$((passed + 1))
  else
    tail -40 "build/ci/$name.log"
    echo "ci: FAIL $name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
