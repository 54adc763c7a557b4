#!/usr/bin/env python3
"""Writes the design description of the patched copy with every path taken
from the project's root, for the ECO's sign-off configuration."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="the patched copy, relative to the root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        if not os.path.exists(os.path.join(args.copy, path)):
            sys.exit(f"eco_design: {path} is not in the copy")
        return os.path.join(args.copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # the bench reads its cases from the copy
    bench.setdefault("defines", {})["CASE_DIR"] = f'"{os.path.join(args.copy, "tests/cases")}/"'

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
