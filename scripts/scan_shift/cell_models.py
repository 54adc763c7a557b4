#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# the kit has RVT models only, and the netlist uses three flavours
FLAVOURS = ["L", "R", "SL"]
SEQUENTIAL_PRIMITIVE = re.compile(r"^\s*altos_(dff|latch)\w*\s*\(", re.M)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((\w+), (int_fwire_\w+)\);", re.M)


def rewrite_module(text):
    ports = re.match(r"module\s+\w+\s*\(([^)]*)\)", text).group(1)
    ports = [port.strip() for port in ports.split(",")]
    # the timing section only feeds the specify block
    text, count = re.subn(r"\n\s*// Timing\n.*(?=endmodule)", "\n", text, flags=re.S)
    if count != 1:
        raise ValueError("no Timing section")

    # the delayed_* nets are driven straight from their pins, so the models
    # do not depend on how the simulator treats $setuphold
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", text)) & set(ports))
    drivers = "".join(f"\tbuf (delayed_{pin}, {pin});\n" for pin in delayed)
    text = re.sub(r"(\n\s*// Function\n)", r"\n" + drivers.replace("\\", "\\\\") + r"\1", text, count=1)
    if delayed and "buf (delayed_" not in text:
        raise ValueError("no Function section to drive the delayed pins from")

    # flop and latch outputs get a clock-to-output delay, because with a
    # zero-delay clock tree a flop on a deep branch would otherwise capture the
    # new value of a flop on a shallow branch in the same time step
    if SEQUENTIAL_PRIMITIVE.search(text):
        text, count = OUTPUT_BUFFER.subn(r"\1buf #(`CELL_CLOCK_TO_OUTPUT) (\2, \3);", text)
        if count == 0 and not re.search(r"\band \(GCLK,", text):
            raise ValueError("sequential cell without an output buffer")
    for port in re.findall(r"^\s*output\s+(\w+);", text, flags=re.M):
        if not re.search(rf"\b\w+\s*(#\([^)]*\)\s*)?\({port},", text):
            raise ValueError(f"output {port} has no driver left")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    modules = []
    primitives = []
    for name in KIT_FILES:
        path = os.path.join(arguments.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"cell models: {path} not found")
        source = open(path).read()
        primitives += re.findall(r"^primitive\b.*?^endprimitive\s*$", source, flags=re.S | re.M)
        for module in re.findall(r"^module\b.*?^endmodule\s*$", source, flags=re.S | re.M):
            name_match = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", module)
            if not name_match:
                sys.exit(f"cell models: unexpected module name in {name}: {module.splitlines()[0]}")
            try:
                modules.append(rewrite_module(module))
            except ValueError as error:
                sys.exit(f"cell models: {name_match.group(1)}: {error}")

    # every primitive once, because the kit guards them with ifdefs per file
    unique = {}
    for primitive in primitives:
        unique.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("`ifndef CELL_CLOCK_TO_OUTPUT\n`define CELL_CLOCK_TO_OUTPUT 0.1\n`endif\n\n")
        for primitive in unique.values():
            out.write(primitive + "\n\n")
        out.write("`celldefine\n")
        for flavour in FLAVOURS:
            for module in modules:
                out.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1) + "\n\n")
        out.write("`endcelldefine\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(unique)} primitives, written to {arguments.output}")


if __name__ == "__main__":
    main()
