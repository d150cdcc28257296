#!/bin/bash
# CI test sequence
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# record one step's outcome
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $1"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "ci: FAIL $1 (see build/ci/$1.log)"
  fi
}

# run one step with its log
step() {
  local name=$1
  shift
  echo "ci: running $name"
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local code=$?
  echo "ci: $name took $((SECONDS - start)) s"
  tail -n 3 "build/ci/$name.log"
  record "$name" "$code"
}


# start the bench and mutants, which need only the sources
echo "ci: starting signoff --only lock,design,bench,mutants,coverage"
signoff run signoff/aiu.toml --only lock,design,bench,mutants,coverage -j 6 > build/ci/signoff.log 2>&1 &
signoff_pid=$!

# flow through global placement, its checks and the early sign-off
step flow make ci-flow
step floorplan-check make check-floorplan
step floorplan-fault make check-floorplan-fault

# unit tests and the generated cases
step cases make cases-check
step unit-control python3 tests/unit/control/run.py --build build/unit/control
step unit-front python3 tests/unit/front/run.py --build build/unit/front
step formal make formal
step unit-fp python3 tests/unit/fp/run.py --build build/unit/fp --no-sweep --jobs 4

# four-state reset check on the synthesized netlist, and its fault
step xcheck make xcheck
step xcheck-fault make xcheck-fault

# collect the signoff run
wait "$signoff_pid"
code=$?
cat build/ci/signoff.log
if [ "$code" -eq 0 ] && tail -n 1 build/ci/signoff.log | grep -q "^SIGNOFF PARTIAL"; then
  record signoff 0
else
  record signoff 1
fi

if [ "${#failures[@]}" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
