#!/bin/bash
# Four-state reset check
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${XCHECK_NETLIST:?XCHECK_NETLIST is not set}
output=${XCHECK_BUILD:?XCHECK_BUILD is not set}
name=${XCHECK_NAME:-xcheck}
fault=${XCHECK_FAULT:-}
plusargs=${XCHECK_PLUSARGS:-}
limit=${XCHECK_TIMEOUT:-600}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
start=$SECONDS

cannot_run() {
  echo "xcheck: FAIL, the check could not run: $1"
  exit 2
}

# check the inputs
mkdir -p "$output" || cannot_run "cannot make $output"
command -v "$iverilog" > /dev/null || cannot_run "$iverilog not found"
test -s "$netlist" || cannot_run "no netlist at $netlist"
if [ -n "$fault" ]; then
  test -s "$fault" || cannot_run "no fault file at $fault"
fi
echo "xcheck: netlist $netlist ($(sha256sum "$netlist" | cut -c1-12), $(date -r "$netlist" '+%Y-%m-%d %H:%M'))"

# make the cell models
bash "$here/kit_models.sh" "$output/models" > "$output/models.log" 2>&1 || cannot_run "kit models, see $output/models.log"

# compile
tops=(-s aiu_xcheck_tb)
sources=("$here/aiu_xcheck_tb.sv")
if [ -n "$fault" ]; then
  tops+=(-s aiu_xcheck_fault)
  sources+=("$fault")
  echo "xcheck: fault $fault"
fi
echo "xcheck: compiling with $("$iverilog" -V 2>&1 | head -1)"
timeout "$limit" "$iverilog" -g2012 -o "$output/$name.vvp" "${tops[@]}" "${sources[@]}" "$netlist" \
  "$output/models/asap7_cells.v" "$output/models/fakeram_256x64.v" "$root/sim/fakeram7_64x256.sv" \
  > "$output/$name.compile.log" 2>&1
status=$?
[ $status -eq 0 ] || cannot_run "compilation exited with $status, see $output/$name.compile.log"
echo "xcheck: compiled in $((SECONDS - start)) s"

# simulate
# $plusargs is split into words on purpose.
# shellcheck disable=SC2086
timeout "$limit" "$vvp" -n "$output/$name.vvp" $plusargs > "$output/$name.log" 2>&1
status=$?
grep -v "^warning: ce_in" "$output/$name.log" | grep -E "^xcheck" | head -40
echo "xcheck: $(grep -c "^warning: ce_in" "$output/$name.log") SRAM warnings about unknown address or write enable"
[ $status -eq 124 ] && cannot_run "time-out after $limit s, see $output/$name.log"
[ $status -eq 0 ] || cannot_run "the simulation exited with $status, see $output/$name.log"

# read the verdict
# Exit with 1 when the check fails and 2 when it cannot run, so that a fault run can tell them apart.
verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$output/$name.log" | tail -1)
echo "xcheck: finished in $((SECONDS - start)) s, log $output/$name.log"
case "$verdict" in
  "XCHECK PASS")
    echo "$verdict"
    exit 0
    ;;
  "XCHECK FAIL")
    echo "$verdict"
    exit 1
    ;;
  *)
    cannot_run "no verdict in $output/$name.log"
    ;;
esac
