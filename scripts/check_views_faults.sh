#!/usr/bin/env bash
# Plants one fault in a copy of the hand-off views for each case, runs the
# views check on it, and requires a failing exit and the expected FAIL line.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${DESIGN:-bootes_acs}
views=${VIEWS:?VIEWS is not given}
openroad=${OPENROAD:-openroad}
work=${FAULTS_WORK:-$views/faults}
corners=${CORNERS:-ss tt ff}
first_corner=${corners%% *}
last_corner=${corners##* }

# a fresh copy of the views, the large files linked
copy_views() {
  local folder=$1
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in "$views"/*; do
    case $file in
      *.lef|*.lib|*.v) cp "$file" "$folder/" ;;
      *.gds|*.spef|*.sdc) ln -s "$file" "$folder/" ;;
    esac
  done
}

# removes the group of one pin from a Liberty model
drop_liberty_pin() {
  python3 - "$1" "$2" <<'END'
import sys
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index('pin("%s")' % pin)
depth = 0
for index in range(text.index('{', start), len(text)):
    depth += {'{': 1, '}': -1}.get(text[index], 0)
    if depth == 0:
        break
open(path, 'w').write(text[:start] + text[index + 1:])
END
}

# turns an output pin into an input in a Liberty model
flip_liberty_pin() {
  python3 - "$1" "$2" <<'END'
import sys
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index('pin("%s")' % pin)
end = text.index('direction : output;', start)
open(path, 'w').write(text[:end] + 'direction : input;' + text[end + len('direction : output;'):])
END
}

# shifts every setup arc of a Liberty pin by 100 ps
shift_liberty_setup() {
  python3 - "$1" "$2" <<'END'
import re, sys
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index('pin("%s")' % pin)
depth = 0
for end in range(text.index('{', start), len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end]
def shift(match):
    values = [float(value) + 100.0 for value in match.group(1).split(',')]
    return 'values("%s")' % ','.join('%.5f' % value for value in values)
setup = block.index('setup_rising')
block = block[:setup] + re.sub(r'values\("([^"]*)"\)', shift, block[setup:], count=2)
open(path, 'w').write(text[:start] + block + text[end:])
END
}

# delays every clock-to-output arc of a Liberty output pin by 100 ps
shift_liberty_output() {
  python3 - "$1" "$2" <<'END'
import re, sys
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index('pin("%s")' % pin)
depth = 0
for end in range(text.index('{', start), len(text)):
    depth += {'{': 1, '}': -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end]
def shift(match):
    values = [float(value) + 100.0 for value in match.group(2).split(',')]
    return '%svalues("%s")' % (match.group(1), ','.join('%.5f' % value for value in values))
block, count = re.subn(r'(cell_(?:rise|fall)\([^{]*\{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', shift, block)
if count != 2:
    sys.exit('%d clock-to-output tables at %s, 2 expected' % (count, pin))
open(path, 'w').write(text[:start] + block + text[end:])
END
}

run_case() {
  local name=$1 expected=$2 case_corners=$3
  local folder=$work/$name
  local status=0
  VIEWS=$folder CHECK_WORK=$folder/check CORNERS=$case_corners CHECK_ITEMS=${CHECK_ITEMS_CASE:-views} \
    "$openroad" -exit -no_init "$root/scripts/check_views.tcl" > "$folder/check.log" 2>&1 || status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -Eq "^FAIL $expected" "$folder/check.log"; then
    echo "FAIL $name: exit $status without 'FAIL $expected', log $folder/check.log"
    failures=$((failures + 1))
  else
    echo "PASS $name: $(grep -E "^FAIL $expected" "$folder/check.log" | head -n 1)"
  fi
}

failures=0
mkdir -p "$work"

# the unchanged copy must pass
copy_views "$work/unchanged"
if VIEWS=$work/unchanged CHECK_WORK=$work/unchanged/check CHECK_ITEMS=views \
    "$openroad" -exit -no_init "$root/scripts/check_views.tcl" > "$work/unchanged/check.log" 2>&1; then
  echo "PASS unchanged: the check passes on a plain copy of the views"
else
  echo "FAIL unchanged: the check fails on a plain copy, log $work/unchanged/check.log"
  failures=$((failures + 1))
fi

copy_views "$work/lef_missing_pin"
sed -i '/^  PIN smp_valid$/,/^  END smp_valid$/d' "$work/lef_missing_pin/$design.lef"
run_case lef_missing_pin "lef ports: .*smp_valid missing" "$corners"

copy_views "$work/lef_wrong_direction"
sed -i '/^  PIN irq$/,/^  END irq$/s/DIRECTION OUTPUT/DIRECTION INPUT/' "$work/lef_wrong_direction/$design.lef"
run_case lef_wrong_direction "lef ports: .*irq input, netlist output" "$corners"

copy_views "$work/lef_wrong_size"
sed -i 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/  SIZE \1 BY 170 ;/' "$work/lef_wrong_size/$design.lef"
run_case lef_wrong_size "lef outline: SIZE" "$corners"

# every obstruction smaller than the SIZE box is the notch, cut 10 um short
copy_views "$work/lef_wrong_notch"
python3 - "$work/lef_wrong_notch/$design.lef" <<'END'
import re, sys
path = sys.argv[1]
text = open(path).read()
width, height = re.search(r'SIZE (\S+) BY (\S+) ;', text).groups()
head, obstruction = text.split('\n  OBS\n')
def shorten(match):
    x0, y0, x1, y1 = match.groups()
    if (float(x1), float(y1)) == (float(width), float(height)):
        return match.group(0)
    return 'RECT  %s %s %.3f %s ;' % (x0, y0, float(x1) - 10.0, y1)
obstruction = re.sub(r'RECT  (\S+) (\S+) (\S+) (\S+) ;', shorten, obstruction)
open(path, 'w').write(head + '\n  OBS\n' + obstruction)
END
run_case lef_wrong_notch "lef notch: " "$corners"

copy_views "$work/liberty_missing_pin"
drop_liberty_pin "$work/liberty_missing_pin/${design}_$first_corner.lib" smp_valid
run_case liberty_missing_pin "liberty $first_corner ports: .*smp_valid missing" "$corners"

copy_views "$work/liberty_wrong_direction"
flip_liberty_pin "$work/liberty_wrong_direction/${design}_$last_corner.lib" irq
run_case liberty_wrong_direction "liberty $last_corner ports: .*irq input, netlist output" "$corners"

copy_views "$work/early_missing_pin"
drop_liberty_pin "$work/early_missing_pin/${design}_${first_corner}_early.lib" smp_valid
run_case early_missing_pin "liberty ${first_corner}_early ports: .*smp_valid missing" "$corners"

copy_views "$work/missing_view"
rm "$work/missing_view/${design}_$last_corner.lib"
run_case missing_view "views: .*missing ${design}_$last_corner.lib" "$corners"

# the timing comparison, at one corner, on a model whose sample input
# setup arcs are 100 ps late
copy_views "$work/liberty_late_arc"
shift_liberty_setup "$work/liberty_late_arc/${design}_$first_corner.lib" smp_valid
shift_liberty_setup "$work/liberty_late_arc/${design}_$first_corner.lib" 'smp_data[0]'
CHECK_ITEMS_CASE="views timing" run_case liberty_late_arc "timing $first_corner sample_input" "$first_corner"

# the same at the hold side: an early model whose stream output leaves
# 100 ps late
copy_views "$work/early_late_output"
shift_liberty_output "$work/early_late_output/${design}_${first_corner}_early.lib" 'm_axis_tdata[0]'
CHECK_ITEMS_CASE="views timing" run_case early_late_output "timing $first_corner stream_output .* hold" "$first_corner"

echo "views check faults: $failures not caught"
exit $((failures > 0))
