#!/usr/bin/env python3
"""Setup endpoints near failing, per capture clock, from a sign-off run.

Reads the sign-off run's timing folder of one mode and corner
(OUT/timing/MODE/CORNER/): sta.tsv, whose 'slack max' lines give every
setup endpoint's worst slack in ns, whose 'sink' lines give the clock of
each register's clock pin, and whose 'sdc' lines give each output port's
clock (set_output_delay -clock); and setup.rpt, the timer's worst paths of
each path group, from which the worst path of each group is read.

An endpoint takes the clock of its register (its instance's sink line) or
of its output delay. Clock-gate enables and SRAM pins have no sink line, so
the report gives no clock for them: they are counted in rows of their own,
by the kind of cell, and named.

A report, not a check: sign-off judges slack. A line of an unknown kind or
field count, an endpoint with two clocks, or a missing section stops it.

usage: report_setup_margin.py OUT MODE CORNER [--within 25 50 100]
"""
import argparse
import collections
import pathlib
import re
import sys

FIELDS = {"slack": 7, "sink": 4, "worst": 3}
SETUP_ROLES = {"setup", "output setup", "latch setup"}


def fail(message):
    sys.exit(f"report_setup_margin: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("mode")
    parser.add_argument("corner")
    parser.add_argument("--within", type=float, nargs="+", default=[25.0, 50.0, 100.0], help="ps")
    args = parser.parse_args()

    folder = args.out / "timing" / args.mode / args.corner
    table = folder / "sta.tsv"
    clocks_of_instance = collections.defaultdict(set)
    clock_of_port = collections.defaultdict(set)
    clocks = []
    setup = []
    other_roles = collections.Counter()
    worst_max = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        row = line.split("\t")
        kind = row[0]
        if kind in FIELDS and len(row) != FIELDS[kind]:
            fail(f"{table} line {number}: {kind} with {len(row)} fields")
        if kind == "sink":
            clocks_of_instance[row[2].rsplit("/", 1)[0]].add(row[1])
        elif kind == "clock":
            clocks.append(row[1])
        elif kind == "sdc" and len(row) > 2 and row[1] == "set_output_delay":
            if "-clock" not in row or not row[-1].startswith("ports:"):
                fail(f"{table} line {number}: an output delay without -clock or port")
            clock = row[row.index("-clock") + 1]
            if not clock.startswith("clocks:"):
                fail(f"{table} line {number}: unread clock {clock}")
            clock_of_port[row[-1][len("ports:"):]].add(clock[len("clocks:"):])
        elif kind == "slack" and row[1] == "max":
            role, is_port, slack, pin = row[2], row[3], row[4], row[5]
            try:
                slack_ps = float(slack) * 1e3
            except ValueError:
                fail(f"{table} line {number}: slack {slack} is not a number")
            if role in SETUP_ROLES:
                setup.append((pin, is_port == "1", slack_ps, row[6]))
            else:
                other_roles[role] += 1
        elif kind == "worst" and row[1] == "max":
            worst_max = float(row[2]) * 1e3
    if not setup or not clocks or worst_max is None:
        fail(f"{table}: no setup slack, clock or worst line")
    if abs(min(slack for _, _, slack, _ in setup) - worst_max) > 0.01:
        fail(f"{table}: the endpoints' worst setup slack is not the worst line's {worst_max:.2f} ps")

    rows = collections.defaultdict(list)
    for pin, is_port, slack, start in setup:
        if is_port:
            found = clock_of_port.get(pin, set())
        else:
            found = clocks_of_instance.get(pin.rsplit("/", 1)[0], set())
        if len(found) > 1:
            fail(f"{pin} has the clocks {sorted(found)}")
        if found:
            rows[next(iter(found))].append((slack, pin, start))
        elif "_gate.u_cell/" in pin:
            rows["(clock-gate enables: no clock in the report)"].append((slack, pin, start))
        elif ".u_macro/" in pin:
            rows["(SRAM pins: no clock in the report)"].append((slack, pin, start))
        else:
            fail(f"{pin}: no clock found for this endpoint")

    # the worst path of each path group, from setup.rpt
    report = (folder / "setup.rpt").read_text()
    worst_path = {}
    for block in re.split(r"\n(?=Startpoint: )", report):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            if block.strip():
                fail(f"{folder / 'setup.rpt'}: a path without start, end, group or slack")
            continue
        name = group[1].strip()
        if name not in worst_path:
            worst_path[name] = (float(slack[1]) * 1e3, start[1], end[1])
    if not worst_path:
        fail(f"{folder / 'setup.rpt'}: no paths")

    bounds = sorted(args.within)
    print(f"# setup endpoints within {', '.join(f'{b:g}' for b in bounds)} ps of failing, {args.mode} at {args.corner},")
    print(f"# from {table} and {folder / 'setup.rpt'} (scripts/report_setup_margin.py)")
    print(f"# {len(setup)} setup endpoints (roles {', '.join(sorted(SETUP_ROLES))}); other max-side roles: "
          + (", ".join(f"{role} {count}" for role, count in sorted(other_roles.items())) or "none"))
    print()
    header = f"{'capture clock':<46}{'endpoints':>10}" + "".join(f"{'< ' + format(b, 'g') + ' ps':>10}" for b in bounds) \
        + f"{'worst ps':>10}"
    print(header)
    order = [clock for clock in clocks if clock in rows] + sorted(name for name in rows if name not in clocks)
    for name in order:
        slacks = [slack for slack, _, _ in rows[name]]
        print(f"{name:<46}{len(slacks):>10}" + "".join(f"{sum(s < b for s in slacks):>10}" for b in bounds)
              + f"{min(slacks):>10.1f}")
    slacks = [slack for _, _, slack, _ in setup]
    print(f"{'all':<46}{len(slacks):>10}" + "".join(f"{sum(s < b for s in slacks):>10}" for b in bounds)
          + f"{min(slacks):>10.1f}")
    print()
    print("worst endpoint of each row (sta.tsv)")
    for name in order:
        slack, pin, start = min(rows[name])
        print(f"  {name}: {slack:.1f} ps, {start} to {pin}")
    print()
    print("worst path of each path group (setup.rpt; a group is the capture clock, or 'path delay' for set_max_delay)")
    for name, (slack, start, end) in worst_path.items():
        print(f"  {name}: {slack:.1f} ps, {start} to {end}")


if __name__ == "__main__":
    main()
