#!/usr/bin/env python3
"""Finds the registers whose next state differs between two synthesized
netlists of the block and writes the new netlist's fan-in cones of them as
a Tcl edit list for the routed database."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

PATTERN_BITS = 1 << 15


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# cell views

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def read_liberty_functions(paths):
    functions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    # Liberty's operators, as Python on integers masked by M
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^|&()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed Liberty function {text!r}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            fail(f"unparsed Liberty function {text!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if position[0] != len(tokens):
        fail(f"unparsed Liberty function {text!r}")
    return compile(expression, text, "eval"), None


# netlists as Yosys writes them

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            fail(f"unparsed net {text!r}")
        return match.group(1) + (match.group(2) or "")
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              text, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if "assign " in text:
        fail(f"{path} holds assign statements, which this reader does not follow")
    cells = {}
    instance = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [part for part in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                connections[pin] = net_name(net)
        cells[net_name(name)] = (master, connections)
    return ports, cells


class Netlist:
    def __init__(self, path, lef_pins, functions):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, connections) in self.cells.items():
            if master not in lef_pins:
                fail(f"{path}: no LEF view of {master}")
            for pin, net in connections.items():
                direction = lef_pins[master].get(pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    fail(f"{path}: pin {master}/{pin} has no direction")
        self.lef_pins = lef_pins
        self.functions = functions

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fake"):
            return "macro"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    # keys shared by both netlists: leaves drive the logic, endpoints read it
    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            fail(f"net {net} has no driver")
        cell, pin = source
        if cell == "port":
            return f"port:{pin}"
        if self.kind(cell) in ("flop", "gate", "macro"):
            return f"{cell}/{pin}"
        return None

    def endpoints(self):
        points = {}
        for name, (master, connections) in self.cells.items():
            kind = self.kind(name)
            if kind not in ("flop", "gate", "macro"):
                continue
            for pin, net in connections.items():
                if self.lef_pins[master][pin] == "input" and pin not in ("CLK", "clk", "SE", "SI"):
                    points[f"{name}/{pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[f"port:{name}"] = name
        return points

    def evaluate(self, values):
        # net values, in dependency order, on demand
        cache = {}
        order = []

        def visit(start):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in cache:
                    continue
                key = self.leaf_key(net)
                if key is not None:
                    if key not in values:
                        fail(f"leaf {key} has no value")
                    cache[net] = values[key]
                    continue
                cell, pin = self.driver[net]
                master, connections = self.cells[cell]
                inputs = [n for p, n in connections.items() if self.lef_pins[master][p] == "input"]
                if expanded:
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        fail(f"no function for {master}/{pin}")
                    code, names = compiled(function)
                    pins = {p: cache[n] for p, n in connections.items()
                            if self.lef_pins[master][p] == "input"}
                    cache[net] = eval(code, {"M": MASK}, {"v": pins}) & MASK
                    continue
                stack.append((net, True))
                for source in inputs:
                    if source not in cache:
                        stack.append((source, False))

        results = {}
        for key, net in self.endpoints().items():
            visit(net)
            results[key] = cache[net]
        return results, cache

    def cone(self, net, cells, reuse, reused):
        # back to leaves, or to a net that the routed design already drives
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf_key(net) is not None or net in reused:
                continue
            if net in reuse:
                reused[net] = reuse[net]
                continue
            cell, pin = self.driver[net]
            if cell in cells:
                continue
            cells.add(cell)
            master, connections = self.cells[cell]
            for p, n in connections.items():
                if self.lef_pins[master][p] == "input":
                    stack.append(n)


MASK = (1 << PATTERN_BITS) - 1
_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


def write_cones(netlist, module, outputs, leaf_names, out):
    """Writes the cones of the named nets as a module whose inputs are the
    leaves, with names that only the leaves share with the other module."""
    cells = set()
    for net in outputs.values():
        stack = [net]
        while stack:
            net = stack.pop()
            if netlist.leaf_key(net) is not None:
                continue
            cell = netlist.driver[net][0]
            if cell in cells:
                continue
            cells.add(cell)
            master, connections = netlist.cells[cell]
            for pin, source in connections.items():
                if netlist.lef_pins[master][pin] == "input":
                    stack.append(source)
    wires = {}

    def wire(net):
        key = netlist.leaf_key(net)
        if key is not None:
            return leaf_names[key]
        if net not in wires:
            wires[net] = f"{module}_w{len(wires)}"
        return wires[net]

    body = []
    for index, cell in enumerate(sorted(cells)):
        master, connections = netlist.cells[cell]
        pins = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(connections.items()))
        body.append(f"  {master} {module}_c{index} ({pins});")
    for name, net in outputs.items():
        body.append(f"  assign {name} = {wire(net)};")
    inputs = sorted(set(leaf_names.values()))
    ports = [f"input {name}" for name in inputs] + [f"output {name}" for name in outputs]
    out.write(f"module {module}({', '.join(ports)});\n")
    for name in sorted(wires.values()):
        out.write(f"  wire {name};\n")
    out.write("\n".join(body) + "\nendmodule\n")


def prove_batch(pairs, old, new, leaves, libs, folder, timeout):
    """Proves each (name, old net, new net) pair of one batch. Returns the
    names proved equal, or None when the proof runs out of time."""
    import subprocess
    os.makedirs(folder, exist_ok=True)
    leaf_names = {key: f"l{index}" for index, key in enumerate(sorted(leaves))}
    path = os.path.join(folder, "miter.v")
    with open(path, "w") as out:
        write_cones(old, "gold", {name: a for name, a, b in pairs}, leaf_names, out)
        write_cones(new, "gate", {name: b for name, a, b in pairs}, leaf_names, out)
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -ignore_miss_func {lib}\n")
        out.write(f"read_verilog {path}\nhierarchy -check\nflatten gold gate\nopt_clean\n")
        out.write("equiv_make gold gate equiv\nequiv_simple\nequiv_status\n")
    log = os.path.join(folder, "miter.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
    if status != 0:
        fail(f"yosys failed on a proof, see {log}")
    text = open(log).read()
    # Outputs that equiv_make finds identical get no $equiv cell at all, so
    # only the unproven ones are listed, and their number must add up.
    summary = re.search(r"Found \d+ \$equiv cells in equiv:\s*\n\s*Of those cells \d+ are proven "
                        r"and (\d+) are unproven", text)
    if not summary and not re.search(r"Found 0 \$equiv cells in equiv", text):
        fail(f"no equiv_status summary in {log}")
    listed = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", text)
    if summary and int(summary.group(1)) != len(listed):
        fail(f"equiv_status lists {len(listed)} of {summary.group(1)} unproven cells in {log}")
    names = {name for name, a, b in pairs}
    unproven = set(listed) & names
    return names - unproven


def prove(pairs, old, new, leaves, libs, folder, timeout, jobs, smallest=8):
    """Proves the pairs in batches side by side. A batch that runs out of
    time is halved, down to the smallest size, whose pairs are then left
    open. Returns the names proved equal and the names left open."""
    from concurrent.futures import ThreadPoolExecutor
    proved = set()
    open_names = set()
    batches = [pairs[i:i + 64] for i in range(0, len(pairs), 64)]
    serial = 0
    while batches:
        work = []
        for batch in batches:
            work.append((batch, os.path.join(folder, f"proof{serial}")))
            serial += 1
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda item: prove_batch(item[0], old, new, leaves, libs,
                                                             item[1], timeout), work))
        batches = []
        for (batch, path), result in zip(work, results):
            if result is not None:
                proved |= result
            elif len(batch) <= smallest:
                open_names |= {name for name, a, b in batch}
            else:
                half = len(batch) // 2
                batches += [batch[:half], batch[half:]]
    return proved, open_names


class Fronts(Netlist):
    """The synthesized fronts. An input port is named by the key of the
    leaf that it reads, by a register input of 1.0 under the prefix
    released:, or by a net of 1.0's synthesized netlist under net:. The
    outputs are named by the keys of the register inputs that they drive."""

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            fail(f"net {net} of the fronts has no driver")
        return source[1] if source[0] == "port" else None


def synthesize_fronts(source, libs, folder):
    import subprocess
    os.makedirs(folder, exist_ok=True)
    # the primary threshold's logic cells, unpacked for ABC
    mapped = []
    for lib in libs:
        name = os.path.basename(lib)
        if "_LVT_" not in name or "_SEQ_" in name:
            continue
        target = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as data, open(target, "w") as out:
            out.write(data.read())
        mapped.append(target)
    if not mapped:
        fail("no LVT logic library among --lib for the fronts")
    netlist = os.path.join(folder, "fronts_mapped.v")
    script = os.path.join(folder, "fronts.ys")
    with open(script, "w") as out:
        for lib in mapped:
            out.write(f"read_liberty -lib {lib}\n")
        out.write(f"read_verilog {source}\nhierarchy -check -top sat_fronts\n")
        out.write("synth -flatten -top sat_fronts -noabc\n")
        dont_use = " ".join(f"-dont_use {p}" for p in
                            ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFF*", "DHL*", "DLL*",
                             "TIE*", "HB*", "*FILL*", "DECAP*", "TAP*", "BUFx24*", "BUFx16*", "BUFx12*"))
        # The fronts sit on pclk and clk_div4 paths with nanoseconds to
        # spare, so they are mapped for area.
        out.write(f"abc -script +strash;dc2;dch,-f;amap;topo {' '.join('-liberty ' + lib for lib in mapped)} "
                  f"{dont_use}\n")
        out.write("opt_clean -purge\n")
        out.write("insbuf -buf BUFx2_ASAP7_75t_L A Y\n")
        out.write("hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L\n")
        out.write(f"check -assert\nwrite_verilog -noattr -noexpr {netlist}\n")
    log = os.path.join(folder, "fronts.log")
    with open(log, "w") as out:
        if subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT).returncode:
            fail(f"yosys failed on the fronts, see {log}")
    return netlist


def prove_fronts(old, new, fronts, keys, released, leaves, libs, folder, timeout):
    """Proves that each changed register's next state in the new netlist
    equals its front fed by the register's next state in 1.0. Fails unless
    every one is proved."""
    import subprocess
    os.makedirs(folder, exist_ok=True)
    leaf_names = {key: f"l{index}" for index, key in enumerate(sorted(leaves))}
    prior = {}
    for index, name in enumerate(released):
        kind, _, key = name.partition(":")
        prior[f"r{index}"] = key if kind == "net" else old.cells[key.split("/")[0]][1][key.split("/")[1]]
    front_leaves = dict(leaf_names)
    for index, name in enumerate(released):
        front_leaves[name] = f"r{index}"
    path = os.path.join(folder, "miter.v")
    with open(path, "w") as out:
        write_cones(new, "gold", {f"o{index}": new.cells[key.split("/")[0]][1][key.split("/")[1]]
                                  for index, key in enumerate(keys)}, leaf_names, out)
        write_cones(old, "prior", prior, leaf_names, out)
        write_cones(fronts, "front", {f"o{index}": key for index, key in enumerate(keys)},
                    front_leaves, out)
        inputs = sorted(set(leaf_names.values()))
        outputs = [f"o{index}" for index in range(len(keys))]
        out.write(f"module gate({', '.join([f'input {n}' for n in inputs] + [f'output {n}' for n in outputs])});\n")
        for name in prior:
            out.write(f"  wire {name};\n")
        used_front = sorted(set(front_leaves.values()))
        out.write("  prior prior_logic(" + ", ".join(f".{n}({n})" for n in inputs + sorted(prior)) + ");\n")
        out.write("  front front_logic(" + ", ".join(f".{n}({n})" for n in used_front + outputs) + ");\n")
        out.write("endmodule\n")
    script = os.path.join(folder, "miter.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -ignore_miss_func {lib}\n")
        out.write(f"read_verilog {path}\nhierarchy -check\nflatten gold gate\nopt_clean\n")
        out.write("equiv_make gold gate equiv\nequiv_simple\nequiv_status\n")
    log = os.path.join(folder, "miter.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the proof of the fronts ran out of time, see {log}")
    if status != 0:
        fail(f"yosys failed on the proof of the fronts, see {log}")
    text = open(log).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven "
                        r"and (\d+) are unproven", text)
    if not summary and not re.search(r"Found 0 \$equiv cells in equiv", text):
        fail(f"no equiv_status summary in {log}")
    if summary and int(summary.group(3)) != 0:
        unproven = re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", text)
        names = [keys[int(name[1:])] for name in unproven if re.fullmatch(r"o\d+", name)]
        fail(f"fronts differ from the new netlist's next state: {names or unproven} (see {log})")
    return int(summary.group(2)) if summary else 0


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--scan-master", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--chunks", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fronts", help="Verilog of the logic in front of the changed registers")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.lib)
    old = Netlist(args.old, lef_pins, functions)
    new = Netlist(args.new, lef_pins, functions)
    if old.ports != new.ports:
        fail("the two netlists have different ports")

    # the same random values on every leaf of the same name, in chunks
    leaves = set()
    for netlist in (old, new):
        for net in netlist.driver:
            key = netlist.leaf_key(net)
            if key is not None:
                leaves.add(key)
    generator = random.Random(1)
    differing = set()
    candidates = None
    routed_cells = set(read_netlist(args.routed)[1])
    for chunk in range(args.chunks):
        values = {key: generator.getrandbits(PATTERN_BITS) for key in sorted(leaves)}
        old_points, old_nets = old.evaluate(values)
        new_points, new_nets = new.evaluate(values)
        differing |= {k for k in set(old_points) & set(new_points) if old_points[k] != new_points[k]}
        if candidates is None:
            # Nets of the old netlist whose driver is still in the routed
            # design, by their values. A new net with the same values may be
            # taken from the routed design instead of being copied, once the
            # proof below confirms it. Constants are always copied.
            by_value = {}
            for net, value in old_nets.items():
                source = old.driver.get(net)
                if source is None or source[0] == "port" or old.leaf_key(net) is not None:
                    continue
                if old.kind(source[0]) != "logic" or source[0] not in routed_cells:
                    continue
                if value in (0, MASK):
                    continue
                by_value.setdefault(value, net)
            candidates = {net: by_value[value] for net, value in new_nets.items()
                          if value in by_value and new.leaf_key(net) is None}
        else:
            candidates = {n: o for n, o in candidates.items() if new_nets[n] == old_nets[o]}
        if chunk < args.chunks - 1:
            del old_nets, new_nets

    removed = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    old_flops = {n for n in old.cells if old.kind(n) == "flop"}
    new_flops = {n for n in new.cells if new.kind(n) == "flop"}
    if old_flops - new_flops:
        fail(f"registers only in the routed design's netlist: {sorted(old_flops - new_flops)[:10]}")
    for key in removed:
        fail(f"endpoint {key} is gone in the new netlist")

    # Every endpoint of a unit that gains registers or differs somewhere is
    # proved, since random values can miss a rare condition (an address).
    units = {key.split("/")[0].split(".")[0] for key in set(added) | differing if "/" in key}
    suspects = sorted(k for k in set(old_points) & set(new_points) - differing
                      if "/" in k and k.split("/")[0].split(".")[0] in units)
    os.makedirs(args.work, exist_ok=True)
    pairs = []
    for index, key in enumerate(suspects):
        cell, pin = key.split("/")
        pairs.append((f"e{index}", old.cells[cell][1][pin], new.cells[cell][1][pin]))
    proved_names, open_names = prove(pairs, old, new, leaves, args.lib,
                                     os.path.join(args.work, "endpoints"), args.timeout, args.jobs)
    refuted_points = {suspects[int(name[1:])] for name, a, b in pairs
                      if name not in proved_names and name not in open_names}
    open_points = sorted(suspects[int(name[1:])] for name in open_names)
    changed = sorted(differing | refuted_points)
    proved_endpoints = len(proved_names)
    for key in changed + added:
        if key.startswith("port:"):
            fail(f"output {key} changes, which the edit list does not handle")
        cell = key.split("/")[0]
        if new.kind(cell) != "flop":
            fail(f"endpoint {key} of a {new.kind(cell)} changes, which the edit list does not handle")

    # Each changed register keeps its cone of 1.0 and takes its front, which
    # is checked against the new netlist under the last random values and
    # then proved.
    fronts = None
    front_keys = []
    released = []
    front_proved = 0
    if args.fronts:
        fronts = Fronts(synthesize_fronts(args.fronts, args.lib, os.path.join(args.work, "fronts")),
                        lef_pins, functions)
        front_keys = sorted(n for n, d in fronts.ports.items() if d == "output")
        front_inputs = sorted(n for n, d in fronts.ports.items() if d == "input")
        if sorted(set(changed) - set(front_keys)):
            fail(f"changed registers without a front: {sorted(set(changed) - set(front_keys))}")
        if sorted(set(front_keys) - set(changed) - set(added)):
            fail(f"fronts of registers that neither change nor are new: "
                 f"{sorted(set(front_keys) - set(changed) - set(added))}")
        # released:KEY is the net on a register input of 1.0, net:NAME a net
        # of the synthesized netlist of 1.0 whose driver the layout keeps
        released = [n for n in front_inputs if n.startswith(("released:", "net:"))]
        prior_values = {}
        for name in released:
            kind, _, key = name.partition(":")
            if kind == "released" and key not in old_points:
                fail(f"front input {name} is no register input of 1.0")
            if kind == "net" and (key not in old.driver or old.driver[key][0] not in routed_cells):
                fail(f"front input {name} is no net of 1.0 that the routed design drives")
            prior_values[name] = old_points[key] if kind == "released" else old_nets[key]
        for key in front_inputs:
            if key not in prior_values and key not in leaves:
                fail(f"front input {key} is no register output or port of the netlists")
        front_values = dict(values)
        front_values.update(prior_values)
        front_points, front_nets = fronts.evaluate(front_values)
        for key in front_keys:
            if front_points["port:" + key] != new_points[key]:
                fail(f"the front of {key} differs from the new netlist under random values")
        front_proved = prove_fronts(old, new, fronts, front_keys, released, leaves, args.lib,
                                    os.path.join(args.work, "fronts"), args.timeout * 30)
    del old_nets, new_nets

    # cones of the new registers, and of changed registers without a front,
    # in the new netlist, cut where a proved net of the routed design serves;
    # a reuse that the proof refutes is dropped and the cones are taken again
    targets = [key for key in changed + added if key not in front_keys]
    refuted = set()
    proved = set()
    while True:
        reuse = {n: old.driver[o] for n, o in candidates.items() if n not in refuted}
        cone = set()
        reused = {}
        for key in targets:
            cell, pin = key.split("/")
            new.cone(new.cells[cell][1][pin], cone, reuse, reused)
        open_pairs = [(f"r{index}", candidates[net], net)
                      for index, net in enumerate(sorted(reused)) if net not in proved]
        if not open_pairs:
            break
        round_proved, round_open = prove(open_pairs, old, new, leaves, args.lib,
                                         os.path.join(args.work, f"reuse{len(proved) + len(refuted)}"),
                                         args.timeout, args.jobs)
        for name, o, net in open_pairs:
            if name in round_proved:
                proved.add(net)
            else:
                refuted.add(net)
    added_flops = sorted({key.split("/")[0] for key in added})

    # net references: a leaf of the routed design, or a net of the edit
    def reference(net):
        if net in reused:
            cell, pin = reused[net]
            return f"pin:{cell}/{pin}"
        key = new.leaf_key(net)
        if key is None:
            return f"eco:{net}"
        cell, pin = new.driver[net]
        if cell == "port":
            return f"port:{pin}"
        if cell in added_flops:
            return f"eco:{net}"
        return f"pin:{cell}/{pin}"

    lines = []
    for cell in sorted(cone):
        master, connections = new.cells[cell]
        pins = []
        for pin in sorted(connections):
            pins += [pin, reference(connections[pin])]
        lines.append(f"eco_cell {tcl_quote(cell)} {master} {tcl_quote(' '.join(tcl_quote(p) for p in pins))}")
    for cell in added_flops:
        master, connections = new.cells[cell]
        clock = connections["CLK"]
        partners = sorted(load for load, pin in new.loads.get(clock, [])
                          if pin == "CLK" and load in old_flops)
        if not partners:
            fail(f"new register {cell} shares its clock {clock} with no register of the routed design")
        d = f"eco:front:{cell}/D" if f"{cell}/D" in front_keys else reference(connections["D"])
        lines.append(f"eco_flop {tcl_quote(cell)} {args.scan_master} "
                     f"{tcl_quote(d)} {tcl_quote(reference(connections['QN']))} "
                     f"{tcl_quote(' '.join(tcl_quote(p) for p in partners))}")
    # front cells go in before any register leaves its released next state
    front_cells = set()
    if fronts:
        leaf_nets = {new.leaf_key(net): net for net in new.driver if new.leaf_key(net) is not None}

        def front_reference(net):
            key = fronts.leaf_key(net)
            if key is None:
                return f"eco:front:{net}"
            kind, _, name = key.partition(":")
            if kind == "released":
                # the register of a changed input leaves its net to the front
                return key if name in changed else f"pin:{name}"
            if kind == "net":
                return "pin:{}/{}".format(*old.driver[name])
            return reference(leaf_nets[key])

        # a front cell belongs to the unit of the first register that it feeds
        unit_of = {}
        for key in front_keys:
            stack = [key]
            while stack:
                net = stack.pop()
                if fronts.leaf_key(net) is not None:
                    continue
                cell = fronts.driver[net][0]
                if cell in front_cells:
                    continue
                front_cells.add(cell)
                unit_of[cell] = key.split(".")[0]
                master, connections = fronts.cells[cell]
                stack += [n for p, n in connections.items() if fronts.lef_pins[master][p] == "input"]
        for index, cell in enumerate(sorted(front_cells)):
            master, connections = fronts.cells[cell]
            pins = []
            for pin in sorted(connections):
                pins += [pin, front_reference(connections[pin])]
            lines.append(f"eco_cell {tcl_quote(f'{unit_of[cell]}.eco_front_{index}')} {master} "
                         f"{tcl_quote(' '.join(tcl_quote(p) for p in pins))}")
    for key in changed:
        cell, pin = key.split("/")
        target = f"eco:front:{key}" if key in front_keys else reference(new.cells[cell][1][pin])
        lines.append(f"eco_connect {tcl_quote(cell)} {pin} {tcl_quote(target)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"random patterns: {PATTERN_BITS * args.chunks}\n")
        report.write(f"endpoints compared: {len(set(old_points) & set(new_points))}\n")
        report.write(f"endpoints that differ under random values: {len(differing)}\n")
        report.write(f"endpoints of the changed units proved equal: {proved_endpoints}\n")
        report.write(f"endpoints equal under random values whose proof ran out of time: {len(open_points)}\n")
        for key in open_points:
            report.write(f"  {key}\n")
        report.write(f"nets of the routed design reused after proof: {len(proved)}, refuted: {len(refuted)}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for key in changed:
            report.write(f"  {key}{' (front)' if key in front_keys else ''}\n")
        if fronts:
            report.write(f"fronts proved against the new netlist: {len(front_keys)} "
                         f"({front_proved} proved by equiv_simple, the rest equal by structure)\n")
            report.write(f"cells in the fronts: {len(front_cells)}\n")
            masters = {}
            for cell in front_cells:
                masters[fronts.cells[cell][0]] = masters.get(fronts.cells[cell][0], 0) + 1
            for master in sorted(masters):
                report.write(f"  {master:32s} {masters[master]:5d}\n")
        report.write(f"registers added: {len(added_flops)}\n")
        for cell in added_flops:
            report.write(f"  {cell}\n")
        report.write(f"cells in the copied cones: {len(cone)}\n")
        masters = {}
        for cell in cone:
            masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
        for master in sorted(masters):
            report.write(f"  {master:32s} {masters[master]:5d}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
