#!/usr/bin/env python3
"""Small cases for the release rules of the held route.

flow/held_conflicts.py must name a held net whose wire overlaps a new
cell's pin or comes within the layer's spacing of its obstruction, and no
net that stands at the spacing or on another layer; flow/held_corners.py
must name a held net whose corner lies under the spacing from a routed
corner (also when the two meet on one axis), and none that lies at the
spacing, runs side by side, or whose corner lies inside its own outline.
A script that names a wrong set fails this run, as does one that accepts
an input that it cannot read.
"""
import os
import subprocess
import sys
import tempfile

FLOW = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'flow')
failures = 0


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def named(script, arguments, out):
    result = subprocess.run([sys.executable, os.path.join(FLOW, script)] + arguments,
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stderr.strip() or result.stdout.strip()
    with open(out) as handle:
        return sorted(line.split('\t')[0] for line in handle if line.strip()), result.stdout.strip()


def expect(case, got, want):
    global failures
    if got != want:
        print('FAIL: %s: named %s, expected %s' % (case, got, want))
        failures += 1
    else:
        print('caught: %s: named %s' % (case, want))


def expect_error(case, script, arguments):
    global failures
    result = subprocess.run([sys.executable, os.path.join(FLOW, script)] + arguments,
                            capture_output=True, text=True)
    if result.returncode == 0:
        print('FAIL: %s: an unreadable input was accepted' % case)
        failures += 1
    else:
        print('caught: %s: %s' % (case, (result.stderr or result.stdout).strip().splitlines()[-1]))


with tempfile.TemporaryDirectory() as folder:
    vias = 'via V12 M1 -10 -10 10 10\nvia V12 V1 -5 -5 5 5\nvia V12 M2 -10 -8 10 8\n'
    geometry = write(folder, 'geometry.txt', vias + 'spacing M1 18\nspacing M2 18\nspacing V1 18\n'
                     'cell u1 pin n_new M1 1000 1000 1100 1050\n'
                     'cell u1 obstruction - M2 2000 1000 2100 1018\n')
    held = write(folder, 'held.txt', '\n'.join([
        'over_pin\tM1 1050 1040 1200 1058',          # overlaps the pin
        'near_obs\tM2 2000 1030 2100 1048',          # 12 from the obstruction
        'at_spacing\tM2 2000 1036 2100 1054',        # exactly 18 away
        'other_layer\tM2 1000 1000 1100 1050',       # M2 over an M1 pin
        'via_near\tvia V12 1120 1025',               # M1 part 10 from the pin
        'own_net\tM2 900 900 910 910',
    ]) + '\n')
    out = os.path.join(folder, 'conflicts.txt')
    got, _ = named('held_conflicts.py', ['--shapes', held, '--geometry', geometry, '--out', out], out)
    expect('conflicts', got, ['near_obs', 'over_pin', 'via_near'])
    bad = write(folder, 'bad.txt', 'broken line without tab\n')
    expect_error('conflicts_unreadable', 'held_conflicts.py', ['--shapes', bad, '--geometry', geometry, '--out', out])

    routed = write(folder, 'routed.txt', 'r1\tM3 0 0 18 100\nr2\tM3 1000 0 1018 100\n'
                   'r3\tM3 2000 0 2018 100\nr4\tM3 3000 0 3018 100\nr5\tM3 4000 0 4018 100\n')
    held = write(folder, 'held_c.txt', '\n'.join([
        'diag_close\tM3 36 108 54 200',               # dx 18, dy 8: 19.7
        'diag_far\tM3 1036 120 1054 200',             # dx 18, dy 20: 26.9
        'side_by_side\tM3 2036 50 2054 200',          # overlaps in y
        'meet_axis\tM3 3036 100 3054 200',            # dx 18, dy 0
        # the corner facing r5 lies inside the net's own outline
        'inner\tM3 4036 108 4054 200;M3 4036 90 4054 120',
    ]) + '\n')
    out = os.path.join(folder, 'corners.txt')
    arguments = ['--held', held, '--routed', routed, '--vias', geometry, '--layer', 'M3', '20', '--out', out]
    got, _ = named('held_corners.py', arguments, out)
    expect('corners', got, ['diag_close', 'meet_axis'])
    expect_error('corners_unreadable', 'held_corners.py',
                 ['--held', bad, '--routed', routed, '--vias', geometry, '--layer', 'M3', '20', '--out', out])

if failures:
    sys.exit('held rules faults: %d cases not as expected' % failures)
print('held rules faults: every case as expected')
