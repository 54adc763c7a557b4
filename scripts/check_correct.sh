#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
out=build/check_correct/clean
cases=tests/cases/correct.hex
limit=120
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --case) cases=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: scripts/check_correct.sh [--rtl DIR] [--out DIR] [--case FILE] [--timeout SECONDS]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "check_correct: FAIL: $*" | tee -a "$out/check_correct.log"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
: > "$out/check_correct.log"

# tools, kit models and the case file
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [ -f "$cells/$file" ] || fail "kit model $cells/$file not found"
done
[ -f "$cases" ] || fail "case file $cases not found"
for file in "$rtl/acs_correct.sv" "$rtl/acs_clock_gate.sv"; do
  [ -f "$file" ] || fail "source $file not found"
done

# the ICGx1 model alone, as in the four-state run, because Icarus rejects
# the rest of the sequential cell file
awk '/^module ICGx1_ASAP7_75t_R /{keep=1} keep{print} keep && /^endmodule/{exit}' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/ICGx1_ASAP7_75t_R.v"
[ "$(grep -c '^module' "$out/ICGx1_ASAP7_75t_R.v")" = 1 ] ||
  fail "ICGx1_ASAP7_75t_R not found in the kit's sequential cell file"

# the bench reads tests/cases/correct.hex from the folder it runs in
mkdir -p "$out/run/tests/cases"
cp "$cases" "$out/run/tests/cases/correct.hex"

if ! iverilog -g2012 -o "$out/correct.vvp" -s correct_tb tb/correct_tb.sv \
    "$rtl/acs_correct.sv" "$rtl/acs_clock_gate.sv" \
    -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -l "$out/ICGx1_ASAP7_75t_R.v" > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  fail "compile errors, see $out/compile.log"
fi

log=$out/sim.log
start=$SECONDS
status=0
(cd "$out/run" && timeout "$limit" vvp -n ../correct.vvp) > "$log" 2>&1 || status=$?
echo "check_correct: simulated in $((SECONDS - start)) s, log in $log" | tee -a "$out/check_correct.log"
[ $status -ne 124 ] || fail "simulation timed out after $limit s"

# one verdict, PASS only as the last line of a run that exited cleanly
grep -E '^CORRECT (PASS|FAIL)' "$log" | tee -a "$out/check_correct.log" || true
if grep -q '^CORRECT FAIL' "$log"; then
  fail "the bench failed"
fi
[ $status -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -c '^CORRECT PASS' "$log")" = 1 ] && tail -n 2 "$log" | grep -q '^CORRECT PASS' ||
  fail "no single CORRECT PASS at the end of $log"
echo "check_correct: PASS" | tee -a "$out/check_correct.log"
