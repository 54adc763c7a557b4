#!/usr/bin/env bash
# Plants one fault for each case in a copy of the held route's inputs (the
# DEF and the held nets' shapes that the ECO's route stage wrote in its
# folder held/), runs the scratch session of the held route on it
# (flow/eco_route_held.tcl), and requires a failing exit with the expected
# error before any routing. A session that routes, or that ends for any
# other reason, fails the case.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
held=${HELD:?HELD, the folder held/ of the route stage, is not given}
openroad=${OPENROAD:-openroad}
work=${FAULTS_WORK:-$held/faults}
limit=${FAULT_TIME_LIMIT:-900}
attempt=$held/attempt_1
for file in "$held/design.def" "$attempt/nets.txt" "$attempt/held.txt"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing or empty"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# the first held net (not in the route set, a plain name) whose DEF
# routing has a point followed by the via given, and that line's number
plant_via() {
  python3 - "$held/design.def" "$attempt/nets.txt" "$1" "$2" "$3" <<'END'
import re, sys
source, route_file, out, via, replacement = sys.argv[1:]
route = set(line.strip() for line in open(route_file) if line.strip())
lines = open(source).read().split('\n')
in_nets = False
name = None
for number, line in enumerate(lines):
    if line.startswith('NETS '):
        in_nets = True
    elif line.startswith('END NETS'):
        break
    elif in_nets:
        match = re.match(r'\s*- (\S+)', line)
        if match:
            name = match.group(1)
        elif name and re.fullmatch(r'[A-Za-z0-9_]+', name) and name not in route:
            found = re.search(r'\) %s$' % via, line.rstrip())
            if found:
                lines[number] = line.rstrip()[:found.start() + 1] + replacement
                open(out, 'w').write('\n'.join(lines))
                print(name)
                sys.exit(0)
sys.exit('no held net with a point followed by %s' % via)
END
}

status=0
run_case() {
  local case=$1 def=$2 shapes=$3 expect=$4
  local dir=$work/$case
  mkdir -p "$dir"
  local rc=0
  HELD_DEF=$def HELD_NETS=$attempt/nets.txt HELD_SHAPES=$shapes HELD_DIR=$dir HELD_END_ITER=1 \
    timeout "$limit" "$openroad" -exit -no_init "$root/flow/eco_route_held.tcl" > "$dir/session.log" 2>&1 || rc=$?
  if [ "$rc" -eq 0 ]; then
    echo "FAIL: $case: the session passed"
    status=1
  elif [ "$rc" -eq 124 ]; then
    echo "FAIL: $case: the session ran past $limit s"
    status=1
  elif grep -q "Start detail routing" "$dir/session.log"; then
    echo "FAIL: $case: the session reached detailed routing"
    status=1
  elif grep -Eq "$expect" "$dir/session.log"; then
    echo "caught: $case: $(grep -Eo "$expect.{0,120}" "$dir/session.log" | head -n 1)"
  else
    echo "FAIL: $case: the session failed without the expected error ($expect):"
    tail -n 5 "$dir/session.log"
    status=1
  fi
}

# a held net loses a signal via in the DEF
net=$(plant_via "$work/via_dropped.def" VIA12 "")
echo "via_dropped: net $net"
run_case via_dropped "$work/via_dropped.def" "$attempt/held.txt" "the wires read from the DEF differ"

# a held net names a via that no definition gives
net=$(plant_via "$work/via_unknown.def" VIA23 " VIA23_UNDEFINED")
echo "via_unknown: net $net"
run_case via_unknown "$work/via_unknown.def" "$attempt/held.txt" "read_def .* warned|read_def .*: "

# the stage's shapes of one held net differ from its wire by 1 nm
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $2 ~ /^M2 / { split($2, s, " "); sub(/^M2 [0-9]+/, "M2 " s[2] + 1, $2); done = 1 } { print }' \
  "$attempt/held.txt" > "$work/shape_moved.txt"
if cmp -s "$work/shape_moved.txt" "$attempt/held.txt"; then
  echo "FAIL: shape_moved: no shape was moved"
  status=1
else
  run_case shape_moved "$held/design.def" "$work/shape_moved.txt" "the wires read from the DEF differ"
fi

[ "$status" -eq 0 ] && echo "held route faults: every case caught"
exit "$status"
