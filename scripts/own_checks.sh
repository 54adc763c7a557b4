#!/usr/bin/env bash
# Runs every own check of the full sign-off to its end. A failing check is
# open only while signoff/pending lists its key, and a passing one must not
# be listed there.
set -uo pipefail
cd "$(dirname "$0")/.."

pending=signoff/pending
out=build/own_checks
mkdir -p "$out"
status=0
summary=()

listed() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

check() {
  local key=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$key.log" 2>&1; then
    if listed "$key"; then
      summary+=("FAIL  $key passes but stands in $pending")
      status=1
    else
      summary+=("PASS  $key ($((SECONDS - start)) s)")
    fi
  elif listed "$key"; then
    summary+=("OPEN  $key, listed in $pending ($out/$key.log)")
  else
    summary+=("FAIL  $key ($out/$key.log)")
    status=1
  fi
}

check fourstate make fourstate
check fourstate_faults make fourstate-faults
check correct make check-correct
check correct_faults make check-correct-faults
check latency make check-latency
check design_place make check-design STAGE=place
check design_final make check-design STAGE=final
check targets_faults make check-targets-faults
for mode in func shift; do
  for corner in ss ff; do
    check clocks_${mode}_${corner} make check-clocks MODE=$mode CORNER=$corner
  done
done
check clocks_faults make check-clocks-faults
check scan_shift make scan-shift
check scan_shift_faults make scan-shift-faults

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ $status -ne 0 ]; then
  echo "own checks: FAIL"
else
  echo "own checks: every check passed or is listed as open"
fi
exit $status
