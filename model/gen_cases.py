#!/usr/bin/env python3

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acs_model as m  # noqa: E402
from acs_block import ScenarioError, run_scenario, timing_sweep  # noqa: E402
from acs_cases import SCENARIOS, correction  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
MAGIC = 0x4143534341534531
SCRIPT_BASE = 0x0010
VECTOR_BASE = 0x1000
TABLE_BASE = 0x2000
SPECTRUM_BASE = 0x2400
SPECTRUM_WORDS = 72
CASE_WORDS = 0x4000

CORRECTION_MAGIC = 0x414353434F525231
CORRECTION_BASE = 0x0010
CORRECTION_WORDS = 0x0180

OPCODES = {
    "wait_edge": 0x01, "wait_ns": 0x02, "anchor": 0x03, "wait_e0": 0x04, "write": 0x05,
    "read": 0x06, "read_table_either": 0x06, "poll": 0x08, "smp_reset": 0x09,
    "p_reset": 0x0A, "tready": 0x0B, "stim": 0x0C, "wait_spectra": 0x0D,
    "check_spectra": 0x0E, "table_load": 0x0F, "table_verify": 0x10,
    "check_aclk_stopped": 0x11, "check_irq": 0x12, "figure": 0x13,
    "check_pready_low": 0x14, "read_lags": 0x15, "end": 0x16, "latency": 0x17,
    "table_race": 0x19, "table_either": 0x1A,
}


def word(opcode, low=0, addr=0, flags=0):
    return opcode << 56 | flags << 48 | (addr & 0xFFF) << 32 | (low & m.WORD32)


def encode_op(op):
    code = OPCODES[op.kind]
    args = op.args
    if op.kind in ("wait_edge",):
        return [word(code, args["edge"])]
    if op.kind == "wait_ns":
        return [word(code, args["ns"])]
    if op.kind == "anchor":
        return [word(code, args["gap"])]
    if op.kind == "wait_e0":
        return [word(code, args["timeout_ns"])]
    if op.kind == "write":
        flags = int(op.expect) | int(args.get("at_once", False)) << 1 | int(
            args.get("either", False)) << 2
        return [word(code, args["data"], args["addr"], flags)]
    if op.kind in ("read", "read_table_either"):
        if op.kind == "read_table_either":
            addr, expect = m.REG_TABLE_RDATA_LO, ("either", op.expect[1])
        else:
            addr, expect = args["addr"], op.expect
        at_once = int(args.get("at_once", False)) << 1
        if expect[0] == "error":
            return [word(code, 0, addr, 1 | at_once), m.WORD32 << 32]
        if expect[0] == "either":
            return [word(code, 0, addr, 4 | at_once), m.WORD32 << 32 | expect[1]]
        return [word(code, 0, addr, at_once), expect[2] << 32 | expect[1]]
    if op.kind == "poll":
        flags = int(args.get("levels_first", False))
        return [word(code, 2000, args["addr"], flags), args["mask"] << 32 | args["value"]]
    if op.kind == "smp_reset":
        delay_ps = int(round(args.get("delay_ns", 0) * 1000))
        cycles = args.get("cycles", 0)
        # a pulse starts at once and ends on its own
        if not 0 <= cycles < 256 or (cycles and (delay_ps or not args["active"])):
            raise ScenarioError("reset pulse of %s clk_smp cycles" % cycles)
        return [code << 56 | delay_ps << 16 | cycles << 8 | int(args["active"])]
    if op.kind == "p_reset":
        return [word(code, int(args["active"]) | int(args.get("access_next", False)) << 1)]
    if op.kind == "tready":
        return [word(code, args["mode"])]
    if op.kind == "stim":
        return [code << 56 | args["vector"] << 32 | args["block"]]
    if op.kind == "wait_spectra":
        return [code << 56 | args["timeout_ns"] << 16 | args["count"]]
    if op.kind == "check_spectra":
        return [word(code, args["count"])]
    if op.kind in ("table_load", "table_verify"):
        return [word(code, args["table"])]
    if op.kind == "check_irq":
        return [word(code, int(op.expect))]
    if op.kind == "figure":
        return [word(code, args["first"] | args["last"] << 16)]
    if op.kind == "end":
        return [word(code, args["settle_ns"])]
    if op.kind == "latency":
        return [word(code, args["lead"])]
    if op.kind == "table_race":
        return [word(code, args["word"]), args["value"]]
    if op.kind == "table_either":
        return [word(code, args["word"]), args["old"], args["value"]]
    return [word(code)]


def expected(name):
    runs = []
    for timing in timing_sweep():
        try:
            runs.append(run_scenario(SCENARIOS[name](), timing))
        except ScenarioError as error:
            raise ScenarioError("%s at %s: %s" % (name, timing, error)) from None
    reference = runs[0]
    spectra = []
    for position, spectrum in enumerate(reference.spectra):
        window = [None, None]
        optional = False
        for run in runs:
            if len(run.spectra) != len(reference.spectra):
                raise ScenarioError("%s: spectrum count depends on timing" % name)
            other = run.spectra[position]
            same = (other.epoch, other.anchor_index, other.beats, other.count, other.levels)
            if same != (spectrum.epoch, spectrum.anchor_index, spectrum.beats,
                        spectrum.count, spectrum.levels):
                raise ScenarioError("%s: spectrum %d depends on timing" % (name, position))
            if other.cut:
                optional = True
                continue
            if other.ded != spectrum.ded:
                raise ScenarioError("%s: DED flag of spectrum %d depends on timing"
                                    % (name, position))
            done = other.done - other.anchor_edge
            window[0] = done if window[0] is None else min(window[0], done)
            window[1] = done if window[1] is None else max(window[1], done)
        spectra.append((spectrum, optional, window))
    scenario_ops = [run.scenario.ops for run in runs]
    for index, op in enumerate(scenario_ops[0]):
        for ops in scenario_ops[1:]:
            if (ops[index].expect != op.expect
                    or ops[index].args.get("old") != op.args.get("old")):
                raise ScenarioError("%s: op %d (%s %s) depends on timing: %s, %s" % (
                    name, index, op.kind, op.args, op.expect, ops[index].expect))
    return reference.scenario, spectra


def case_lines(name):
    scenario, spectra = expected(name)
    memory = {0: MAGIC, 1: scenario.watchdog_us * 1000, 2: len(spectra)}
    script = []
    for op in scenario.ops:
        script += encode_op(op)
    if len(script) > VECTOR_BASE - SCRIPT_BASE:
        raise ScenarioError("%s: script too long" % name)
    memory[3] = len(script)
    memory[4] = len(scenario.vectors)
    for offset, value in enumerate(script):
        memory[SCRIPT_BASE + offset] = value
    for index, (codes, valid) in scenario.vectors.items():
        for block in range(m.ROUND_EDGES):
            data = sum(int(codes[block][j]) << (2 * j) for j in range(8))
            memory[VECTOR_BASE + m.ROUND_EDGES * index + block] = int(valid[block]) << 16 | data
    for index, words in scenario.tables.items():
        for offset, value in enumerate(words):
            memory[TABLE_BASE + m.MAX_LAGS * index + offset] = value
    for index, (spectrum, optional, window) in enumerate(spectra):
        base = SPECTRUM_BASE + SPECTRUM_WORDS * index
        if base + SPECTRUM_WORDS > CASE_WORDS:
            raise ScenarioError("%s: too many spectra" % name)
        low, high = (window if window[0] is not None else (0, 0))
        memory[base] = spectrum.epoch | int(optional) << 8 | spectrum.anchor_index << 16
        memory[base + 1] = (int(high) & m.WORD32) << 32 | (int(low) & m.WORD32)
        memory[base + 2] = spectrum.count
        for level in range(4):
            memory[base + 3 + level] = spectrum.levels[level]
        memory[base + 7] = int(spectrum.ded)
        for beat, value in enumerate(spectrum.beats):
            memory[base + 8 + beat] = value
    return hex_lines(memory)


def hex_lines(memory):
    lines = ["// generated by %s, do not edit" % COMMAND]
    previous = None
    for address in sorted(memory):
        if previous is None or address != previous + 1:
            lines.append("@%04x" % address)
        lines.append("%016x" % memory[address])
        previous = address
    return lines


# the correction unit's own case: N, level counts, sums, table words and beats
def correction_lines():
    spectra = correction()
    memory = {0: CORRECTION_MAGIC, 1: len(spectra)}
    for index, spectrum in enumerate(spectra):
        base = CORRECTION_BASE + CORRECTION_WORDS * index
        memory[base] = spectrum["count"]
        for level, value in enumerate(spectrum["levels"]):
            memory[base + 1 + level] = value
        for lag, value in enumerate(spectrum["sums"]):
            memory[base + 0x10 + lag] = value & m.DATA_MASK
        for lag, value in enumerate(spectrum["table"]):
            memory[base + 0x90 + lag] = value
        for beat, value in enumerate(spectrum["beats"]):
            memory[base + 0x110 + beat] = value
    return hex_lines(memory)


def case_text(name):
    if name == "correct":
        return "\n".join(correction_lines()) + "\n"
    return "\n".join(case_lines(name)) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS) + ["correct"])
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    options = parser.parse_args()
    stale = []
    with ProcessPoolExecutor(max_workers=4) as pool:
        texts = list(pool.map(case_text, options.names))
    for name, text in zip(options.names, texts):
        path = os.path.join(options.out, name + ".hex")
        if options.check:
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(name)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        sys.exit("stale case files: " + " ".join(stale))


if __name__ == "__main__":
    main()
