#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${SCAN_SHIFT_DIR:-$root/build/scan_shift/run}
report=${SCAN_REPORT:-$root/build/bootes_acs/place/reports/scan_chains.rpt}
compile_limit=${SCAN_SHIFT_COMPILE_TIMEOUT:-900}
run_limit=${SCAN_SHIFT_RUN_TIMEOUT:-1800}
seed=${SCAN_SHIFT_SEED:-1}
chain_count=8

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/{cells.v,chains.hex,chains.json,trace.log,compile.log,simulation.log,scan_shift.vvp}
start=$SECONDS

# netlist from the database when none is given
if [[ -z "${NETLIST:-}" ]]; then
  [[ -n "${ODB:-}" ]] || fail "set NETLIST to a Verilog netlist or ODB to a database"
  [[ -f "$ODB" ]] || fail "database $ODB not found"
  NETLIST=$out/bootes_acs.v
  ODB=$ODB NETLIST=$NETLIST openroad -exit -no_init "$here/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -n 20 "$out/write_netlist.log"; fail "netlist not written from $ODB"; }
fi
[[ -f "$NETLIST" ]] || fail "netlist $NETLIST not found"
echo "scan shift: netlist $NETLIST"
echo "scan shift: chain report $report"

python3 "$here/cell_models.py" --output "$out/cells.v" || fail "cell models not written"

# chains traced in the netlist, against the stitcher's report
python3 "$here/trace_chains.py" --netlist "$NETLIST" --models "$out/cells.v" --report "$report" \
  --chains "$out/chains.hex" --listing "$out/chains.json" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[[ -s "$out/chains.hex" ]] || fail "trace wrote no chain table"

# compile
compile_start=$SECONDS
timeout "$compile_limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$out/cells.v" "$root"/rtl/models/*.v "$NETLIST" > "$out/compile.log" 2>&1
compile_status=$?
if [[ $compile_status -ne 0 ]]; then
  tail -n 20 "$out/compile.log"
  [[ $compile_status -eq 124 ]] && fail "compile timed out after $compile_limit s"
  fail "compile failed"
fi
echo "scan shift: compiled in $((SECONDS - compile_start)) s"

# simulate
run_start=$SECONDS
timeout "$run_limit" vvp -n "$out/scan_shift.vvp" "+chains=$out/chains.hex" "+seed=$seed" > "$out/simulation.log" 2>&1
run_status=$?
grep '^scan shift:' "$out/simulation.log"
echo "scan shift: simulated in $((SECONDS - run_start)) s"
[[ $run_status -eq 124 ]] && fail "simulation timed out after $run_limit s"

# verdict from the log, every chain accounted for
passed=$(grep -cE '^scan shift: chain [0-9]+ .* PASS$' "$out/simulation.log")
simulation_ok=0
if [[ $run_status -eq 0 && $passed -eq $chain_count ]] && grep -q "^scan shift: PASS, $chain_count chains$" "$out/simulation.log"; then
  simulation_ok=1
fi
echo "scan shift: $((SECONDS - start)) s in all"
if [[ $simulation_ok -ne 1 ]]; then
  fail "simulation (exit $run_status, $passed of $chain_count chains passed)"
fi
if [[ $trace_status -ne 0 ]]; then
  fail "trace"
fi
echo "scan shift: PASS"
