#!/usr/bin/env python3
"""Power of a sign-off run, split by group and by unit.

Reads the sign-off run's power folder (OUT/power/): instances.tsv, the
timer's power of each instance in watts (internal, switching, leakage),
and clocks.log, whose GROUP lines class the instances as sign-off does
(registers 'sequential', drivers of clock pins 'clock', the latter first).
Macros are the instances whose master the configuration's [power.macro_mw]
lists; that table's power is added to each, as sign-off adds it to the
total and not to the internal, switching and leakage parts ('configured'
below). Everything
else is combinational logic.

Units are the first level of the instance name (u_capture, g_group[3],
...). Cells that the flow added at the top (clock tree, repair and port
buffers, ties) carry no unit in their name and are one row of their own.

A report, not a check: sign-off judges power. The totals are set beside
sign-off's figures from OUT/report.json, and a line that cannot be read, or
a total that differs from sign-off's by more than 0.01 mW, stops the report.

usage: report_power_split.py OUT LIMITS.toml [--by-lag-group]
"""
import argparse
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage", "configured")


def fail(message):
    sys.exit(f"report_power_split: {message}")


def read_groups(log_path):
    group_of = {}
    for line in log_path.read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            group_of[match[2]] = match[1]
    if not group_of:
        fail(f"{log_path} has no GROUP lines")
    return group_of


def unit_of(name):
    # A unit is an instance of the RTL's top (u_NAME or g_group[k]). The
    # flow names its clock buffers after the nets they drive, whose names
    # can hold dots (clkbuf_0_g_group[2].u_group...), so the first level
    # alone does not tell a unit.
    first = name.split(".", 1)[0]
    if "." in name and re.fullmatch(r"u_\w+|g_group\[\d+\]", first):
        return first
    return "top level (cells the flow added)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="the sign-off run's folder")
    parser.add_argument("limits", type=pathlib.Path, help="the limits file with [power.macro_mw]")
    parser.add_argument("--by-lag-group", action="store_true", help="one row per g_group[k]")
    args = parser.parse_args()

    folder = args.out / "power"
    table = folder / "instances.tsv"
    report = json.loads((args.out / "report.json").read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{args.out / 'report.json'} has no figures")
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    group_of = read_groups(folder / "clocks.log")

    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header")
    # sums[unit][group][part] in watts
    sums = {}
    count = 0
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        if len(row) != 6:
            fail(f"{table} line {number}: {len(row)} fields")
        name, cell = row[0], row[1]
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:])
        except ValueError:
            fail(f"{table} line {number}: not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{table} line {number}: parts do not add up to the total")
        configured = 0.0
        if cell in macro_mw:
            group = "macro"
            configured = macro_mw[cell] / 1e3
        else:
            group = group_of.get(name, "combinational")
        unit = unit_of(name)
        if not args.by_lag_group and unit.startswith("g_group["):
            unit = "g_group[*] (lag groups)"
        cell_sums = sums.setdefault(unit, {}).setdefault(group, dict.fromkeys(PARTS, 0.0))
        for part, value in zip(PARTS, (internal, switching, leakage, configured)):
            cell_sums[part] += value
        count += 1
    if count == 0:
        fail(f"{table} has no instances")

    def total(unit=None, group=None, part=None):
        watts = 0.0
        for each_unit, groups in sums.items():
            if unit is not None and each_unit != unit:
                continue
            for each_group, parts in groups.items():
                if group is not None and each_group != group:
                    continue
                watts += sum(value for name, value in parts.items() if part is None or name == part)
        return watts * 1e3

    # the totals against sign-off's own figures
    checks = [("power_mw", total())]
    checks += [(f"{part}_power_mw", total(part=part)) for part in PARTS[:3]]
    checks += [(f"{group}_power_mw", total(group=group)) for group in GROUPS]
    print(f"# power by group and unit, from {table} and {folder / 'clocks.log'} (scripts/report_power_split.py)")
    print(f"# run: {report.get('verdict', '?')}; {count} instances; macros with [power.macro_mw] of {args.limits}")
    print("# totals against sign-off's figures (mW):")
    for figure, mine in checks:
        theirs = figures.get(figure)
        if not isinstance(theirs, (int, float)):
            fail(f"report.json has no figure {figure}")
        if abs(mine - theirs) > 0.01:
            fail(f"{figure}: {mine:.4f} mW here, {theirs:.4f} mW in sign-off")
        print(f"#   {figure}: {mine:.3f} (sign-off {theirs:.3f})")

    print()
    print("by group (mW)")
    print(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'configured':>12}{'total':>10}{'share':>8}")
    whole = total()
    for group in GROUPS:
        parts = [total(group=group, part=part) for part in PARTS]
        print(f"{group:<16}" + "".join(f"{value:>{w}.3f}" for value, w in zip(parts, (10, 11, 10, 12)))
              + f"{sum(parts):>10.3f}{100 * sum(parts) / whole:>7.1f}%")
    parts = [total(part=part) for part in PARTS]
    print(f"{'all':<16}" + "".join(f"{value:>{w}.3f}" for value, w in zip(parts, (10, 11, 10, 12))) + f"{whole:>10.3f}")

    print()
    print("by unit (mW): total, and its clock, sequential, combinational and macro parts")
    print(f"{'unit':<36}{'total':>9}{'clock':>9}{'seq':>9}{'comb':>9}{'macro':>9}{'leakage':>9}")
    for unit in sorted(sums, key=lambda each: -total(unit=each)):
        print(f"{unit:<36}{total(unit=unit):>9.3f}"
              + "".join(f"{total(unit=unit, group=group):>9.3f}" for group in GROUPS)
              + f"{total(unit=unit, part='leakage'):>9.3f}")


if __name__ == "__main__":
    main()
