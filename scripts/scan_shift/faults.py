#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

from netlist import Netlist, cell_classes, net_text
from trace_chains import Tracer

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
OUT = os.path.join(ROOT, "build/scan_shift/faults")
RUN = os.path.join(HERE, "run.sh")
TRACE = os.path.join(HERE, "trace_chains.py")
REPORT = os.environ.get("SCAN_REPORT", os.path.join(ROOT, "build/bootes_acs/place/reports/scan_chains.rpt"))


def fail(message):
    print(f"scan shift faults: FAIL, {message}")
    sys.exit(1)


def run(command, environment=None, log=None):
    result = subprocess.run(command, env={**os.environ, **(environment or {})},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        open(log, "w").write(result.stdout)
    return result.returncode, result.stdout


def good_netlist():
    if os.environ.get("NETLIST"):
        return os.environ["NETLIST"]
    if not os.environ.get("ODB"):
        fail("set NETLIST to a Verilog netlist or ODB to a database")
    netlist = os.path.join(OUT, "good.v")
    status, output = run(["openroad", "-exit", "-no_init", os.path.join(HERE, "write_netlist.tcl")],
                         {"NETLIST": netlist}, os.path.join(OUT, "write_netlist.log"))
    if status != 0:
        fail(f"netlist not written from {os.environ['ODB']}:\n{output[-2000:]}")
    return netlist


# pin connections of a netlist copy, rewritten in place
class Editor:

    def __init__(self, netlist):
        self.netlist = netlist
        self.edits = {}

    def connect(self, instance, pin, text):
        start, end = self.netlist.instances[instance].spans[pin]
        self.edits[start] = (end, text)

    def pin_text(self, instance, pin):
        start, end = self.netlist.instances[instance].spans[pin]
        return self.netlist.text[start:end]

    def loads_of(self, net, skip):
        for instance in self.netlist.instances.values():
            if instance.name == skip:
                continue
            for pin, bits in instance.pins.items():
                if bits == [net]:
                    yield instance.name, pin

    def write(self, path):
        text = self.netlist.text
        pieces = []
        position = 0
        for start in sorted(self.edits):
            end, replacement = self.edits[start]
            pieces += [text[position:start], replacement]
            position = end
        pieces.append(text[position:])
        open(path, "w").write("".join(pieces))


# each fault: name, chain, place, chains the trace must fail, chains the simulation must fail
def plant(netlist, classes, listing):
    editor = Editor(netlist)
    tracer = Tracer(netlist, classes)
    flops = {chain: [element for element in listing[str(chain)]["elements"] if element["kind"] == "scan_flop"]
             for chain in range(8)}
    faults = []

    # scan input moved to the flop's own data input, away from the buffers of the previous output
    middle = len(flops[1]) // 2
    for flop in flops[1][middle:]:
        instance = netlist.instances[flop["name"]]
        reachable = reachable_nets(tracer, flop["input_net"])
        if instance.pins.get("D") and instance.pins["D"][0] not in reachable:
            editor.connect(flop["name"], "SI", editor.pin_text(flop["name"], "D"))
            faults.append(("SI on the data input", 1, flop["name"], {1}, {1}))
            break
    else:
        fail("no flop of chain 1 has a data input apart from its scan input")

    # chains 2 and 3 crossed at the same position
    position = min(len(flops[2]), len(flops[3])) // 2
    second, third = flops[2][position]["name"], flops[3][position]["name"]
    second_text, third_text = editor.pin_text(second, "SI"), editor.pin_text(third, "SI")
    editor.connect(second, "SI", third_text)
    editor.connect(third, "SI", second_text)
    faults.append(("links crossed", "2,3", f"{second} and {third}", {2, 3}, {2, 3}))

    # lockup latch bypassed: the trace sees it, a zero-delay simulation cannot
    latch_chain = next((chain for chain in (4, 5, 6, 0)
                        if any(element["kind"] == "latch" for element in listing[str(chain)]["elements"])), None)
    if latch_chain is None:
        fail("no sample-side chain has a lockup latch to bypass")
    latch = next(element for element in listing[str(latch_chain)]["elements"] if element["kind"] == "latch")
    for name, pin in list(editor.loads_of(latch["output_net"], latch["name"])):
        editor.connect(name, pin, net_text(latch["input_net"]))
    editor.connect(latch["name"], "D", "")
    editor.connect(latch["name"], "Q", "")
    faults.append(("lockup latch bypassed", latch_chain, latch["name"], {latch_chain}, set()))

    # pclk chain flop clocked by clk_smp, which only the simulation sees
    flop = flops[7][len(flops[7]) // 2]["name"]
    editor.connect(flop, "CLK", "clk_smp")
    faults.append(("pclk flop on clk_smp", 7, flop, set(), {7}))
    return editor, faults


def reachable_nets(tracer, net):
    nets = {net}
    frontier = [net]
    while frontier:
        following = []
        for current in frontier:
            for load in tracer.loads.get(current, []):
                target = load[1] if isinstance(load, tuple) else (
                    tracer.output_net(load) if tracer.classes[load.master][0] == "buffer" else None)
                if target is not None and target not in nets:
                    nets.add(target)
                    following.append(target)
        frontier = following
    return nets


def main():
    os.makedirs(OUT, exist_ok=True)
    results = []

    # missing netlist
    status, output = run([RUN], {"NETLIST": os.path.join(OUT, "missing.v"), "SCAN_SHIFT_DIR": os.path.join(OUT, "missing")})
    results.append(("missing netlist", status != 0 and "netlist" in output and "not found" in output))

    netlist_path = good_netlist()
    models = os.path.join(OUT, "cells.v")
    status, output = run([sys.executable, os.path.join(HERE, "cell_models.py"), "--output", models])
    if status != 0:
        fail(f"cell models: {output}")
    listing_path = os.path.join(OUT, "good.json")
    status, output = run([sys.executable, TRACE, "--netlist", netlist_path, "--models", models, "--report", REPORT,
                          "--chains", os.path.join(OUT, "good.hex"), "--listing", listing_path],
                         log=os.path.join(OUT, "good_trace.log"))
    if status != 0:
        fail(f"the netlist without faults does not trace:\n{output}")

    # report with a line the trace cannot read
    broken_report = os.path.join(OUT, "broken_report.rpt")
    lines = open(REPORT).read().splitlines()
    lines[3] = lines[3].replace(lines[3].split()[1], "many", 1)
    open(broken_report, "w").write("\n".join(lines) + "\n")
    status, output = run([sys.executable, TRACE, "--netlist", netlist_path, "--models", models, "--report", broken_report,
                          "--chains", os.path.join(OUT, "broken.hex"), "--listing", os.path.join(OUT, "broken.json")])
    results.append(("unreadable report line", status != 0 and "line 4 not understood" in output))

    # simulation cut off by its time limit
    status, output = run([RUN], {"NETLIST": netlist_path, "SCAN_SHIFT_DIR": os.path.join(OUT, "timeout"),
                                 "SCAN_SHIFT_RUN_TIMEOUT": "5"})
    results.append(("simulation time-out", status != 0 and "simulation timed out" in output))

    # cell without a model
    unknown = os.path.join(OUT, "unknown_cell.v")
    open(unknown, "w").write(re.sub(r"^ INVx1_ASAP7_75t_R ", " INVx1_UNKNOWN ", open(netlist_path).read(), count=1, flags=re.M))
    status, output = run([RUN], {"NETLIST": unknown, "SCAN_SHIFT_DIR": os.path.join(OUT, "unknown_cell")})
    results.append(("cell without a model", status != 0 and "compile failed" in output))

    # planted faults, all in one netlist copy
    netlist = Netlist(netlist_path)
    classes = cell_classes(models)
    editor, faults = plant(netlist, classes, json.load(open(listing_path)))
    faulty = os.path.join(OUT, "faulty.v")
    editor.write(faulty)
    for name, chain, where, _, _ in faults:
        print(f"scan shift faults: planted {name} in chain {chain} at {where}")

    status, output = run([RUN], {"NETLIST": faulty, "SCAN_SHIFT_DIR": os.path.join(OUT, "run")},
                         os.path.join(OUT, "run.log"))
    shown = r"^trace: (chain|FAIL|PASS)|^scan shift: (chain \d+ +(clk_smp|pclk)|FAIL|PASS)"
    print("\n".join("  " + line for line in output.splitlines() if re.match(shown, line)))
    trace_failed = {int(chain) for chain in re.findall(r"^trace: FAIL, chain (\d+) ", output, re.M)}
    simulation = {int(chain): verdict for chain, verdict in
                  re.findall(r"^scan shift: chain (\d+) .* (PASS|FAIL)$", output, re.M)}
    if len(simulation) != 8:
        fail(f"the simulation of the faulty netlist reported {len(simulation)} of 8 chains")
    simulation_failed = {chain for chain, verdict in simulation.items() if verdict == "FAIL"}
    results.append(("faulty netlist rejected", status != 0))
    faulted = set()
    for name, chain, _, by_trace, by_simulation in faults:
        caught = by_trace <= trace_failed and by_simulation <= simulation_failed
        results.append((f"{name}, chain {chain}", caught))
        faulted |= by_trace | by_simulation
        if name.startswith("lockup") and chain not in simulation_failed:
            print(f"scan shift faults: note, the simulation passes chain {chain} without its lockup latch, "
                  "because its clocks have no skew at zero delay")
    clean = set(range(8)) - faulted
    results.append((f"chains {','.join(map(str, sorted(clean)))} without faults pass",
                    not (clean & (trace_failed | simulation_failed))))

    for name, caught in results:
        print(f"scan shift faults: {'caught' if caught else 'MISSED'}  {name}")
    if not all(caught for _, caught in results):
        fail("a fault was not caught")
    print("scan shift faults: PASS")


if __name__ == "__main__":
    main()
