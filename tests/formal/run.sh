#!/bin/bash
# Formal proofs of retimed logic
# Each proof's task prove must pass, and its task bad, a broken input, must fail.
set -uo pipefail
out=$(realpath -m "${1:-$(dirname "$0")/../../build/formal}")
cd "$(dirname "$0")"
mkdir -p "$out"
command -v sby > /dev/null || { echo "formal: sby not found"; exit 1; }
status=0
for proof in reorder_clear; do
  sby -f -d "$out/${proof}_prove" $proof.sby prove > "$out/${proof}_prove.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "DONE (PASS" "$out/${proof}_prove.log"; then
    echo "formal: PASS $proof proved"
  else
    echo "formal: FAIL $proof not proved (code $code, see $out/${proof}_prove.log)"
    status=1
  fi
  sby -f -d "$out/${proof}_bad" $proof.sby bad > "$out/${proof}_bad.log" 2>&1
  if grep -q "DONE (FAIL" "$out/${proof}_bad.log" && grep -q "BMC failed" "$out/${proof}_bad.log"; then
    echo "formal: PASS $proof rejects its bad input"
  else
    echo "formal: FAIL $proof passed its bad input (see $out/${proof}_bad.log)"
    status=1
  fi
done
exit $status
