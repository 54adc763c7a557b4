#!/usr/bin/env python3
"""Shift of the ECO's new paths' hold slack from placement to routing.

Reads the lists of flow/eco_hold_paths.tcl, one pair (placement, extract)
for each mode, joins them by endpoint and prints each path end's slack
before and after routing, the shift (placement minus routed), and the
repair margin that the shift calls for: the hold that a new path must keep
after routing (--floor, 1.0's worst routed hold) plus the largest shift of
the path ends whose placement slack lies within --window of the repair's
reach. A report: sign-off judges hold.
"""
import argparse
import math
import sys


def read(path):
    rows = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not 'endpoint<TAB>slack': {line!r}")
            try:
                rows[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: slack is not a number: {line!r}")
    if header is None:
        sys.exit(f"{path}: no header line")
    if not rows:
        sys.exit(f"{path}: no path ends")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("MODE", "PLACEMENT_TSV", "ROUTED_TSV"))
    parser.add_argument("--floor", type=float, required=True,
                        help="hold in ps that every new path keeps after routing")
    parser.add_argument("--window", type=float, default=40.0,
                        help="placement slack in ps up to which a path end counts")
    parser.add_argument("--margin", type=float,
                        help="the repair margin in use, checked against the figure derived")
    args = parser.parse_args()

    worst_shift = None
    lines = []
    for mode, placement_path, routed_path in args.pair:
        placement = read(placement_path)
        routed = read(routed_path)
        missing = sorted(set(placement) ^ set(routed))
        if missing:
            sys.exit(f"{mode}: path ends in one list only: {', '.join(missing[:10])}")
        for end in sorted(routed, key=routed.get):
            shift = placement[end] - routed[end]
            counted = placement[end] <= args.window
            lines.append(f"{mode:6} {end:60} {placement[end]:9.2f} {routed[end]:9.2f} {shift:7.2f}"
                         f"{'' if counted else '  (outside the window)'}")
            if counted and (worst_shift is None or shift > worst_shift[0]):
                worst_shift = (shift, mode, end)

    print(f"{'mode':6} {'path end':60} {'placed':>9} {'routed':>9} {'shift':>7}  (ps, hold at ff)")
    print("\n".join(lines))
    if worst_shift is None:
        sys.exit(f"no path end with placement slack within {args.window} ps")
    shift, mode, end = worst_shift
    margin = math.ceil(args.floor + max(shift, 0.0))
    print(f"largest shift within {args.window:g} ps: {shift:.2f} ps ({mode}, {end})")
    print(f"margin called for: {args.floor:g} + {max(shift, 0.0):.2f}, rounded up: {margin} ps")
    if args.margin is not None:
        verdict = "covers" if args.margin >= margin else "does not cover"
        print(f"margin in use: {args.margin:g} ps, which {verdict} it")


if __name__ == "__main__":
    main()
