#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

base=build/check_correct/faults
rm -rf "$base"
mkdir -p "$base"

names=()
programs=()
sizes=()
expects=()

# one planted copy of acs_correct.sv: name, sed program, changed diff lines,
# expected line of the driver's output
plant() {
  names+=("$1")
  programs+=("$2")
  sizes+=("$3")
  expects+=("$4")
}

# bit 7 of row 0 of S * R stuck at 0, which only N of 2^31 or more exercises
plant row0_bit7 "s/^      low_sum += ({35'd0, norm_rows\[k\]} << (3 \* k)) + ({71'd0, norm_negative\[k\]} << (3 \* k))\$/      low_sum += ((({35'd0, norm_rows[k]} << (3 * k)) + ({71'd0, norm_negative[k]} << (3 * k))) \& (k == 0 ? ~72'h80 : ~72'h0))/" \
  2 "check_correct: FAIL: the bench failed"
# the leading one of N taken one place low, so every e is wrong by one
plant exponent "s/^      shift_q     <= 6'd33 - exponent;\$/      shift_q     <= 6'd34 - exponent;/" 2 \
  "check_correct: FAIL: the bench failed"
plant compile_error '/^endmodule$/d' 1 "check_correct: FAIL: compile errors"

for i in "${!names[@]}"; do
  dir=$base/${names[$i]}
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  sed -i "${programs[$i]}" "$dir/rtl/acs_correct.sv"
  diff rtl/acs_correct.sv "$dir/rtl/acs_correct.sv" > "$dir/planted.diff" || true
  changed=$(grep -c '^[<>]' "$dir/planted.diff" || true)
  if [ "$changed" != "${sizes[$i]}" ]; then
    echo "check_correct_faults: FAIL: ${names[$i]} changes $changed lines of acs_correct.sv, expected ${sizes[$i]}"
    exit 1
  fi
done

failed=0
report() {
  echo "check_correct_faults: $*" | tee -a "$base/summary.log"
}

# the clean run first, then each planted copy, then a missing case file
status=0
scripts/check_correct.sh --out "$base/clean" > "$base/clean.log" 2>&1 || status=$?
if [ $status -eq 0 ]; then
  report "clean: passes"
else
  report "clean: FAIL, the unplanted RTL does not pass ($base/clean.log)"
  failed=1
fi

for i in "${!names[@]}"; do
  dir=$base/${names[$i]}
  status=0
  scripts/check_correct.sh --rtl "$dir/rtl" --out "$dir/run" > "$dir/output.log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -qF "${expects[$i]}" "$dir/output.log"; then
    report "${names[$i]}: caught ($(grep -m 1 -E '^CORRECT FAIL|compile errors' "$dir/output.log"))"
  else
    report "${names[$i]}: FAIL, not caught as expected (exit $status, $dir/output.log)"
    failed=1
  fi
done

status=0
scripts/check_correct.sh --case "$base/none.hex" --out "$base/no_case" > "$base/no_case.log" 2>&1 ||
  status=$?
if [ $status -ne 0 ] && grep -qF "case file $base/none.hex not found" "$base/no_case.log"; then
  report "no_case: refused"
else
  report "no_case: FAIL, a missing case file was not refused ($base/no_case.log)"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "check_correct_faults: FAIL"
  exit 1
fi
echo "check_correct_faults: PASS"
