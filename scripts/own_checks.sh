#!/usr/bin/env bash
# Runs every own check of the full sign-off to its end. A failing check is
# open only while signoff/pending lists its key, and a passing one must not
# be listed there.
set -uo pipefail
cd "$(dirname "$0")/.."

pending=signoff/pending
# release 1.0 by default; "sat" judges release 1.1, the ECO's database and
# the patched copy, under keys that start with sat_
release=${1:-1.0}
out=build/own_checks
prefix=
if [ "$release" = sat ]; then
  out=build/own_checks_sat
  prefix=sat_
elif [ "$release" != 1.0 ]; then
  echo "usage: scripts/own_checks.sh [sat]" >&2
  exit 2
fi
mkdir -p "$out"
status=0
summary=()

listed() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

check() {
  local key=$prefix$1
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

if [ -z "$prefix" ]; then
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
else
  # The checks of RTL run inside the patched copy, and the layout checks on
  # the ECO's database. The bad-input tests of the clock and target checks
  # test the checks themselves, so they run with release 1.0 alone.
  copy=build/bootes_acs_sat/src
  sat=build/bootes_acs_sat
  check fourstate make -C $copy fourstate
  check fourstate_faults make -C $copy fourstate-faults
  check correct make -C $copy check-correct
  check correct_faults make -C $copy check-correct-faults
  check latency make -C $copy check-latency
  check design_place make check-design STAGE=place ODB=$sat/edit/edit.odb REPORT=$sat/targets/design_place.rpt
  check design_final make check-design STAGE=final ODB=$sat/final/bootes_acs.odb \
    REPORT=$sat/targets/design_final.rpt
  for mode in func shift; do
    for corner in ss ff; do
      check clocks_${mode}_${corner} make check-clocks MODE=$mode CORNER=$corner \
        CLOCK_ODB=$sat/final/bootes_acs.odb CLOCK_SPEF=$sat/final/bootes_acs.spef
    done
  done
  check scan_shift env SCAN_SHIFT_DIR=$sat/scan_shift/run make scan-shift SCAN_ODB=$sat/final/bootes_acs.odb \
    SCAN_REPORT=$sat/edit/reports/scan_chains.rpt
  check scan_shift_faults make scan-shift-faults SCAN_ODB=$sat/final/bootes_acs.odb \
    SCAN_REPORT=$sat/edit/reports/scan_chains.rpt
fi

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
if [ $status -ne 0 ]; then
  echo "own checks ($release): FAIL"
else
  echo "own checks ($release): every check passed or is listed as open"
fi
exit $status
