#!/bin/bash
# Scan shift flush
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=${SCAN_NETLIST:-}
database=${SCAN_ODB:-}
report=${SCAN_CHAIN_REPORT:?SCAN_CHAIN_REPORT is not set}
output=${SCAN_BUILD:?SCAN_BUILD is not set}
name=${SCAN_NAME:-scan_flush}
fault=${SCAN_FAULT:-}
threads=${SCAN_THREADS:-3}
seed=${SCAN_SEED:-1}
build_limit=${SCAN_BUILD_TIMEOUT:-1500}
simulator=${SCAN_SIMULATOR:-verilator}
if [ "$simulator" = icarus ]; then
  run_limit=${SCAN_RUN_TIMEOUT:-3600}
else
  run_limit=${SCAN_RUN_TIMEOUT:-300}
fi
verilator=${VERILATOR:-verilator}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
start=$SECONDS

cannot_run() {
  echo "scan_flush: FAIL, the flush could not run: $1"
  exit 2
}

mkdir -p "$output" || cannot_run "cannot make $output"
case "$simulator" in
  verilator) command -v "$verilator" > /dev/null || cannot_run "$verilator not found" ;;
  icarus) command -v "$iverilog" > /dev/null || cannot_run "$iverilog not found" ;;
  *) cannot_run "unknown simulator $simulator" ;;
esac

# write the netlist from a database when one is given
if [ -n "$database" ]; then
  test -s "$database" || cannot_run "no database at $database"
  netlist=$output/$name.netlist.v
  echo "scan_flush: writing $netlist from $database"
  ODB="$database" NETLIST="$netlist" timeout "$build_limit" openroad -no_init -exit -threads "$threads" \
    "$here/write_netlist.tcl" > "$output/$name.netlist.log" 2>&1 || cannot_run "openroad, see $output/$name.netlist.log"
fi
test -n "$netlist" || cannot_run "neither SCAN_NETLIST nor SCAN_ODB is set"
test -s "$netlist" || cannot_run "no netlist at $netlist"
test -s "$report" || cannot_run "no chain report at $report"
echo "scan_flush: netlist $netlist ($(sha256sum "$netlist" | cut -c1-12), $(date -r "$netlist" '+%Y-%m-%d %H:%M'))"
echo "scan_flush: chain report $report"

# plant the fault in a copy
if [ -n "$fault" ]; then
  test -s "$fault" || cannot_run "no fault script at $fault"
  python3 "$fault" --input "$netlist" --output "$output/$name.fault.v" || cannot_run "the fault script failed"
  netlist=$output/$name.fault.v
fi

# derive each chain's length and polarity
python3 "$here/scan_chains.py" --netlist "$netlist" --report "$report" --plusargs "$output/$name.plusargs" \
  || cannot_run "the chain trace failed"

# build the simulation unless its inputs are unchanged
bash "$here/kit_models.sh" "$output/models" > "$output/models.log" 2>&1 || cannot_run "kit models, see $output/models.log"
if [ "$simulator" = verilator ]; then
  sources=("$here/aiu_scan_flush_tb.sv" "$netlist" "$output/models/asap7_cells_verilator.v"
           "$output/models/fakeram_256x64.v" "$root/sim/fakeram7_64x256.sv")
  stamp=$( (cat "${sources[@]}"; "$verilator" --version) | sha256sum | cut -c1-64)
  binary=$output/$name.obj/flush
  if [ -x "$binary" ] && [ "$(cat "$output/$name.obj/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "scan_flush: $binary is up to date"
  else
    rm -rf "$output/$name.obj"
    echo "scan_flush: building with $("$verilator" --version | cut -d' ' -f1-2), $threads threads"
    timeout "$build_limit" "$verilator" --binary --timing -j "$threads" --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module aiu_scan_flush_tb \
      --Mdir "$output/$name.obj" -o flush "${sources[@]}" > "$output/$name.build.log" 2>&1
    status=$?
    [ $status -eq 124 ] && cannot_run "the build timed out after $build_limit s, see $output/$name.build.log"
    [ $status -eq 0 ] && [ -x "$binary" ] || cannot_run "the build exited with $status, see $output/$name.build.log"
    echo "$stamp" > "$output/$name.obj/stamp"
    echo "scan_flush: built in $((SECONDS - start)) s"
  fi
  command=("$binary" +verilator+rand+reset+2 +verilator+seed+"$seed")
else
  # The kit's own flip-flop models need Icarus, which is far slower at this size.
  echo "scan_flush: compiling with $("$iverilog" -V 2>&1 | head -1)"
  timeout "$build_limit" "$iverilog" -g2012 -o "$output/$name.vvp" -s aiu_scan_flush_tb "$here/aiu_scan_flush_tb.sv" \
    "$netlist" "$output/models/asap7_cells.v" "$output/models/fakeram_256x64.v" "$root/sim/fakeram7_64x256.sv" \
    > "$output/$name.build.log" 2>&1 || cannot_run "compilation failed, see $output/$name.build.log"
  command=("$vvp" -n "$output/$name.vvp")
fi

# shift from a random start, or from an unknown one in Icarus
# $(cat ...) is split into words on purpose.
# shellcheck disable=SC2046
timeout "$run_limit" "${command[@]}" $(cat "$output/$name.plusargs") > "$output/$name.log" 2>&1
status=$?
grep -E "^(scan_flush|chain| +[0-9]+ )" "$output/$name.log"
[ $status -eq 124 ] && cannot_run "time-out after $run_limit s, see $output/$name.log"
[ $status -eq 0 ] || cannot_run "the simulation exited with $status, see $output/$name.log"

# read the verdict
# Exit with 1 when the flush fails and 2 when it cannot run, so that a fault run can tell them apart.
verdict=$(grep -E "^SCAN FLUSH (PASS|FAIL)$" "$output/$name.log" | tail -1)
echo "scan_flush: finished in $((SECONDS - start)) s, log $output/$name.log"
case "$verdict" in
  "SCAN FLUSH PASS")
    echo "$verdict"
    exit 0
    ;;
  "SCAN FLUSH FAIL")
    echo "$verdict"
    exit 1
    ;;
  *)
    cannot_run "no verdict in $output/$name.log"
    ;;
esac
