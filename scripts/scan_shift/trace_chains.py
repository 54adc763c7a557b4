#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

from netlist import Netlist, NetlistError, cell_classes

MAX_BUFFER_DEPTH = 64


def read_report(path):
    rows = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, [f"chain report {path} cannot be read: {error.strerror}"]
    if not lines or lines[0].split() != ["chain", "flops", "lockups", "domains", "head", "tail"]:
        return None, [f"chain report {path} has no header line"]
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not all(field.isdigit() for field in fields[:3]):
            problems.append(f"chain report line {number} not understood: {line.strip()}")
            continue
        chain, flops, lockups = (int(field) for field in fields[:3])
        if chain in rows:
            problems.append(f"chain report line {number} repeats chain {chain}")
        rows[chain] = {"flops": flops, "lockups": lockups, "domains": fields[3].split(","),
                       "head": plain(fields[4]), "tail": plain(fields[5])}
    if not rows:
        problems.append(f"chain report {path} lists no chain")
    return rows, problems


def plain(name):
    return name.replace("\\", "")


class Tracer:
    def __init__(self, netlist, classes):
        self.netlist = netlist
        self.classes = classes
        self.loads = defaultdict(list)
        for instance in netlist.instances.values():
            cell = classes.get(instance.master)
            if cell is None:
                continue
            pins = instance.pins.get(cell[1], [])
            if len(pins) == 1:
                self.loads[pins[0]].append(instance)
        for target, source in netlist.assigns:
            self.loads[source].append(("assign", target))

    def output_net(self, instance):
        pins = self.netlist.instances[instance.name].pins.get(self.classes[instance.master][2], [])
        return pins[0] if len(pins) == 1 else None

    # scan inputs, lockup latches and scan ports that a net reaches through buffers and inverters
    def next_elements(self, net, scan_outputs):
        found = []
        frontier = [(net, 0, [])]
        seen = {net}
        for _ in range(MAX_BUFFER_DEPTH):
            following = []
            for current, parity, path in frontier:
                if current in scan_outputs:
                    found.append(("port", current, parity, path))
                for load in self.loads.get(current, []):
                    if isinstance(load, tuple):
                        target = load[1]
                        if target not in seen:
                            seen.add(target)
                            following.append((target, parity, path))
                        continue
                    kind, _, _, inverts = self.classes[load.master]
                    if kind in ("scan_flop", "latch"):
                        found.append((kind, load, parity, path))
                    elif kind == "buffer":
                        target = self.output_net(load)
                        if target is not None and target not in seen:
                            seen.add(target)
                            following.append((target, parity ^ inverts, path + [load.name]))
            frontier = following
            if not frontier:
                break
        return found

    def trace(self, chain, scan_outputs):
        net = f"scan_in[{chain}]"
        elements = []
        parity = 0
        visited = set()
        while True:
            found = self.next_elements(net, scan_outputs)
            if not found:
                where = f"after {elements[-1]['name']}" if elements else "at its input"
                return elements, parity, f"broken {where}: net {net} reaches no scan input or scan output"
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                return elements, parity, f"forks at net {net} into {len(found)} scan elements ({names})"
            kind, target, buffer_parity, buffers = found[0]
            parity ^= buffer_parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return elements, parity, f"ends on {target}"
                return elements, parity, None
            if target.name in visited:
                return elements, parity, f"loops back to {target.name}"
            visited.add(target.name)
            net = self.output_net(target)
            parity ^= self.classes[target.master][3]
            elements.append({"kind": kind, "name": target.name, "master": target.master,
                             "input_net": target.pins[self.classes[target.master][1]][0],
                             "output_net": net, "buffers": buffers})
            if net is None:
                return elements, parity, f"ends at {target.name}, whose output is not connected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="chain table for the testbench")
    parser.add_argument("--listing", required=True, help="traced chains as JSON")
    arguments = parser.parse_args()

    failures = []
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, NetlistError) as error:
        sys.exit(f"trace: FAIL, netlist not read: {error}")
    classes = cell_classes(arguments.models)
    report, problems = read_report(arguments.report)
    failures += problems

    scan_inputs = netlist.port_bits("scan_in") if "scan_in" in netlist.ports else []
    scan_outputs = set(netlist.port_bits("scan_out")) if "scan_out" in netlist.ports else set()
    chain_count = len(scan_inputs)
    if chain_count == 0 or len(scan_outputs) != chain_count:
        sys.exit(f"trace: FAIL, netlist has {chain_count} scan_in and {len(scan_outputs)} scan_out ports")
    print(f"trace: {arguments.netlist}, {len(netlist.instances)} instances, {chain_count} scan ports")

    tracer = Tracer(netlist, classes)
    listing = {}
    on_chain = set()
    for chain in range(chain_count):
        elements, parity, problem = tracer.trace(chain, scan_outputs)
        flops = [element for element in elements if element["kind"] == "scan_flop"]
        lockups = [element for element in elements if element["kind"] == "latch"]
        buffers = sum(len(element["buffers"]) for element in elements)
        on_chain.update(element["name"] for element in flops)
        listing[chain] = {"elements": elements, "parity": parity, "problem": problem}
        state = "traced" if problem is None else problem
        print(f"trace: chain {chain}  flops {len(flops)}  lockups {len(lockups)}  buffers {buffers}  "
              f"{'inverting' if parity else 'non-inverting'}  {state}")
        if problem is not None:
            failures.append(f"chain {chain} {problem}")
            continue
        if report is None:
            continue
        row = report.get(chain)
        if row is None:
            failures.append(f"chain {chain} is in the netlist but not in the chain report")
            continue
        for key, value in (("flops", len(flops)), ("lockups", len(lockups)),
                           ("head", flops[0]["name"] if flops else "-"), ("tail", flops[-1]["name"] if flops else "-")):
            if row[key] != value:
                failures.append(f"chain {chain} {key}: netlist {value}, chain report {row[key]}")
    if report is not None:
        for chain in sorted(set(report) - set(range(chain_count))):
            failures.append(f"chain {chain} is in the chain report but has no scan port")

    # every flop scanned and on a chain
    scan_flops = {name for name, instance in netlist.instances.items() if classes.get(instance.master, ("",))[0] == "scan_flop"}
    plain_flops = sorted(name for name, instance in netlist.instances.items() if classes.get(instance.master, ("",))[0] == "flop")
    loose = sorted(scan_flops - on_chain)
    print(f"trace: {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(plain_flops)} flops without scan")
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, first {', '.join(loose[:3])}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, first {', '.join(plain_flops[:3])}")

    # lengths come from the chain report where it has them, so that the
    # simulation holds the netlist to the stitched chains and not to itself;
    # a chain that could not be traced is expected to invert once per flop
    with open(arguments.chains, "w") as out:
        for chain in range(chain_count):
            row = (report or {}).get(chain)
            traced = listing[chain]
            flop_count = sum(element["kind"] == "scan_flop" for element in traced["elements"])
            length = row["flops"] if row else flop_count
            inverts = traced["parity"] if traced["problem"] is None else length % 2
            pclk = int(row is not None and row["domains"] == ["pclk"])
            out.write(f"{length:08x} {inverts:08x} {pclk:08x}\n")
    with open(arguments.listing, "w") as out:
        json.dump(listing, out)

    for failure in failures:
        print(f"trace: FAIL, {failure}")
    print(f"trace: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
