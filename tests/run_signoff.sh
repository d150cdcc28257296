#!/bin/bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/signoff-run
mkdir -p $log
passed=0
failed=0
failures=()

# run one step with its log
step() {
  local name=$1
  shift
  echo "signoff-run: running $name"
  local start=$SECONDS
  "$@" > "$log/$name.log" 2>&1
  local code=$?
  echo "signoff-run: $name took $((SECONDS - start)) s"
  tail -n 3 "$log/$name.log"
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "signoff-run: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff-run: FAIL $name (see $log/$name.log)"
  fi
}

# rebuild every stage to GDS
step flow make gds FLOW_THREADS=${FLOW_THREADS:-8}
if [ ! -f build/aiu/final.gds ]; then
  echo "signoff-run: no GDS, so nothing can be signed off"
  exit 1
fi

# run the sign-off command beside the own scripts
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
echo "signoff-run: starting signoff run"
signoff run signoff/aiu.toml -j ${SIGNOFF_JOBS:-6} ${SIGNOFF_ARGS:-} > $log/signoff.log 2>&1 &
signoff_pid=$!

# routed timing at each corner and the hand-off views
step views make views FLOW_THREADS=${FLOW_THREADS:-8}

# floorplan, threshold voltages and the reorder loop
step floorplan make check-floorplan
step floorplan-fault make check-floorplan-fault
step vt make check-vt
step vt-fault make check-vt-fault
step reorder-loop make report-reorder-loop SPEF_SLOW=build/aiu/final_slow.spef SPEF_FAST=build/aiu/final_fast.spef
step reorder-loop-fault make report-reorder-loop-fault

# four-state reset and scan flush simulations
step xcheck make xcheck
step xcheck-fault make xcheck-fault
step scan-flush make scan-flush
step scan-flush-fault make scan-flush-fault

# collect the sign-off verdict
# The last line reads "SIGNOFF PASS NAME: ...", and only a pass with exit status 0 counts
# (SIGNOFF OPEN exits 0 too).
wait "$signoff_pid"
signoff_code=$?
tail -n 40 $log/signoff.log
verdict=$(tail -n 1 $log/signoff.log)
if [ "$signoff_code" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS "* ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("signoff")
fi
echo "signoff-run: $verdict"

if [ "${#failures[@]}" -gt 0 ]; then
  echo "signoff-run: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
