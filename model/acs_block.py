import math
from dataclasses import dataclass, field, replace

import numpy as np

import acs_model as m

# times are clk_smp edges from E0 of the current sample epoch. Latencies that
# the specification leaves open come from a Timing point, and a case is only
# written when every point of the sweep gives the same result.

TREADY_LOW = 0
TREADY_HIGH = 1
TREADY_HOLD_LAST = 2
_PERMISSIVE = {TREADY_LOW: 0, TREADY_HOLD_LAST: 1, TREADY_HIGH: 2}

PCLK_EDGES = 12.5
APB_REGISTER_EDGES = (25.0, 50.0)
APB_TABLE_EDGES = (25.0, 140.0)
SNAPSHOT_EDGES = 600.0
RESET_SEEN_EDGES = (13.0, 45.0)
CONFIG_EDGES = (25.0, 73.0)
INJECT_EDGES = (27.0, 80.0)
WRITE_EDGES = (4.0, 64.0)
RESEND_EDGES = (10.0, 180.0)
PRESET_RESEND_EDGES = (50.0, 200.0)


class ScenarioError(Exception):
    pass


@dataclass(frozen=True)
class Timing:
    config: float = 0.5
    inject: float = 0.5
    write: float = 0.5
    stream: int = 0
    resend: float = 0.5
    reset_entry: float = 0.5
    anchor: float = 0.0
    preset_clears_config: bool = False

    def lerp(self, name, low, high):
        return low + getattr(self, name) * (high - low)


def timing_sweep():
    base = Timing()
    points = [base]
    for name in ("config", "inject", "write", "resend", "reset_entry", "anchor"):
        points += [replace(base, **{name: 0.0}), replace(base, **{name: 1.0})]
    points += [replace(base, stream=1), replace(base, preset_clears_config=True)]
    points.append(Timing(0.0, 0.0, 0.0, 0, 0.0, 0.0, 0.0, False))
    points.append(Timing(1.0, 1.0, 1.0, 1, 1.0, 1.0, 1.0, True))
    points.append(Timing(0.0, 0.0, 1.0, 0, 0.0, 0.0, 0.0, False))
    points.append(Timing(1.0, 1.0, 0.0, 1, 1.0, 1.0, 1.0, True))
    return points


@dataclass
class Op:
    kind: str
    args: dict = field(default_factory=dict)
    expect: object = None


@dataclass
class Tags:
    active: bool = False
    discard: bool = False
    first: bool = False
    last: bool = False
    commit: bool = False
    half: int = 0


@dataclass
class Spectrum:
    epoch: int
    first_round: int
    last_round: int
    half: int
    anchor_index: int
    anchor_edge: int
    done: float = None
    cut: bool = False
    values: list = None
    beats: list = None
    lag_sums: list = None
    count: int = 0
    levels: list = None
    ded: bool = False


def aclk_ceil(edge):
    return int(math.ceil(edge / m.FRAME_EDGES)) * m.FRAME_EDGES


class Epoch:
    def __init__(self, run, index, vector):
        self.run = run
        self.index = index
        self.timing = run.timing
        self.config_events = []
        self.inject_events = []
        self.stimulus = [(1, vector)]
        self.policy = [(-math.inf, run.tready)]
        self.tags = {}
        self.state = "idle"
        self.round_in_integration = 0
        self.latched_rounds = 0
        self.half = 0
        self.decided = 0
        self.spectra = []
        self.overruns = []
        self.cut = None
        self.sec_events = []
        self.ded_events = []

    def add_config(self, visible, enable, rounds):
        # transfers arrive in the order they were sent
        if self.config_events:
            visible = max(visible, self.config_events[-1][0])
        self.config_events.append((visible, enable, rounds))

    def config_at(self, edge):
        enable, rounds = False, m.INT_ROUNDS_RESET
        for visible, new_enable, new_rounds in sorted(self.config_events, key=lambda e: e[0]):
            if visible < edge:
                enable, rounds = new_enable, new_rounds
        return enable, rounds

    def policy_at(self, edge):
        mode = TREADY_HIGH
        for start, new_mode in self.policy:
            if start <= edge:
                mode = new_mode
        return mode

    def add_policy(self, lo, hi, mode):
        faster = _PERMISSIVE[mode] >= _PERMISSIVE[self.policy_at(hi)]
        early = (self.timing.stream == 0) == faster
        self.policy.append((lo if early else hi, mode))
        self.policy.sort(key=lambda p: p[0])

    # the fast stream is the shortest readout of the smallest block, and the
    # slow one just meets the bound of no drop at 12 rounds

    def stream_done(self, spectrum, horizon):
        slow = self.timing.stream == 1
        boundary = m.ROUND_EDGES * spectrum.last_round
        if slow:
            beats, start, spacing = m.MAX_LAGS // 2, boundary + 244, 8
        else:
            beats, start, spacing = m.MIN_LAGS // 2, boundary + 52, 4
        changes = sorted(p[0] for p in self.policy)
        accepted = -math.inf
        stalls = 0
        for beat in range(beats):
            edge = aclk_ceil(max(start + 8 * beat + 32 * stalls, accepted + spacing))
            is_last = beat == beats - 1
            stalled = False
            while True:
                if edge > horizon:
                    return None
                mode = self.policy_at(edge)
                if mode == TREADY_HIGH or (mode == TREADY_HOLD_LAST and not is_last):
                    break
                stalled = True
                later = [c for c in changes if c > edge]
                if not later:
                    return None
                edge = aclk_ceil(later[0])
            stalls += stalled and slow
            accepted = edge
        return accepted

    def busy_clear(self, done):
        return done + (15 if self.timing.stream else 2)

    def busy_at(self, edge):
        for spectrum in self.spectra:
            done = self.stream_done(spectrum, edge)
            if done is None or self.busy_clear(done) >= edge:
                return True
        return False

    # integration controller

    def decide(self, round_index):
        decision = m.ROUND_EDGES * round_index - 2
        enable, rounds = self.config_at(decision)
        previous = self.tags.get(round_index - 1, Tags())
        tags = Tags()
        if not enable:
            self.state = "idle"
        elif self.state == "idle":
            tags = Tags(active=True, discard=True, half=self.half)
            self.state = "flush"
        else:
            if self.state == "flush" or previous.last:
                self.latched_rounds = rounds
                self.round_in_integration = 1
                tags = Tags(active=True, first=True, half=self.half)
            else:
                self.round_in_integration += 1
                tags = Tags(active=True, half=self.half)
            self.state = "integrate"
            if self.round_in_integration == self.latched_rounds:
                tags.last = True
                if self.busy_at(decision):
                    self.overruns.append(decision)
                else:
                    tags.commit = True
                    first = round_index - self.latched_rounds + 1
                    self.spectra.append(Spectrum(
                        self.index, first, round_index, self.half,
                        self.run.anchor_index, self.run.anchor_edge))
                    self.half ^= 1
        if tags.active:
            self.tags[round_index] = tags

    def next_decision(self):
        return m.ROUND_EDGES * (self.decided + 1) - 2

    def decide_next(self):
        if self.cut is not None and self.next_decision() >= self.cut:
            return False
        self.decide(self.decided + 1)
        self.decided += 1
        return True

    def advance(self, edge):
        while self.next_decision() < edge and self.decide_next():
            pass

    def running_at(self, edge):
        return int(math.floor((edge + 2) / m.ROUND_EDGES)) in self.tags

    def quiet_at(self, edge):
        if self.state != "idle" or self.config_at(math.inf)[0]:
            return False
        for spectrum in self.spectra:
            done = self.stream_done(spectrum, edge)
            if not spectrum.cut and (done is None or done >= edge):
                return False
        return True

    # datapath

    def block_arrays(self, blocks):
        codes = np.zeros((blocks, 8), dtype=np.int64)
        valid = np.zeros(blocks, dtype=np.int64)
        schedule = sorted(self.stimulus)
        for position, (start, vector) in enumerate(schedule):
            end = schedule[position + 1][0] if position + 1 < len(schedule) else blocks
            start, end = max(start, 1), min(end, blocks)
            if start >= end:
                continue
            vector_codes, vector_valid = self.run.scenario.vectors[vector]
            phase = np.arange(start, end) % m.ROUND_EDGES
            codes[start:end] = vector_codes[phase]
            valid[start:end] = vector_valid[phase]
        return codes, valid

    def datapath(self):
        if not self.tags:
            return
        blocks = m.ROUND_EDGES * (max(self.tags) + 1)
        sums = m.BlockSums(*self.block_arrays(blocks))
        write_offset = self.timing.lerp("write", *WRITE_EDGES)
        banks = [[m.encode(0)] * m.MAX_LAGS for _ in range(2)]
        ded_flag = [False, False]
        pending = None
        injections = sorted(self.inject_events, key=lambda e: e[0])
        committed = {s.last_round: s for s in self.spectra}
        for round_index in sorted(self.tags):
            tags = self.tags[round_index]
            if tags.discard:
                continue
            if round_index < 2:
                raise ScenarioError("integration window before E0")
            half = tags.half
            for group in range(m.MAX_GROUPS):
                write_edge = (m.ROUND_EDGES * round_index + m.FRAME_EDGES * group
                              + write_offset)
                first_block, last_block = m.dump_blocks(round_index, group)
                if group == 0 and tags.first:
                    ded_flag[half] = False
                for position in range(8):
                    lag = 8 * group + position
                    dump = sums.lag_sum(lag, first_block, last_block)
                    if tags.first:
                        data = dump
                    else:
                        stored, kind = m.decode(banks[half][lag])
                        self.count_error(kind, write_edge)
                        ded_flag[half] |= kind == "ded"
                        data = stored + dump
                    while injections and injections[0][0] <= write_edge:
                        pending = injections.pop(0)[1]
                    word = m.encode(data)
                    if (pending is not None and pending["lag"] == lag
                            and (tags.last or not pending["at_last"])):
                        word ^= 1 << pending["bit0"]
                        if pending["double"]:
                            word ^= 1 << pending["bit1"]
                        pending = None
                    banks[half][lag] = word
            if tags.commit:
                self.readout(committed[round_index], banks[half], ded_flag[half], sums)

    def count_error(self, kind, edge):
        if kind == "sec":
            self.sec_events.append(edge)
        elif kind == "ded":
            self.ded_events.append(edge)

    def readout(self, spectrum, bank, ded, sums):
        first, last = m.count_blocks(spectrum.first_round, spectrum.last_round)
        spectrum.levels = sums.level_counts(first, last)
        spectrum.count = sum(spectrum.levels)
        lag_sums = []
        for lag in range(m.MAX_LAGS):
            data, kind = m.decode(bank[lag])
            if kind != "ok" and lag >= m.MIN_LAGS:
                raise ScenarioError("error in a lag that a smaller block lacks")
            if not spectrum.cut:
                self.count_error(kind, spectrum.done - 1)
            ded |= kind == "ded"
            lag_sums.append(m.to_signed(data, m.DATA_BITS))
        spectrum.ded = ded
        spectrum.lag_sums = lag_sums
        spectrum.values = m.corrected_spectrum(lag_sums, spectrum.count,
                                               self.run.table_for(spectrum))
        spectrum.beats = m.pack_beats(spectrum.values)

    def status_at(self, edge):
        done = [s for s in self.spectra if not s.cut and s.done is not None and s.done <= edge]
        last = done[-1] if done else None
        return {
            "spectrum_count": len(done),
            "overrun_count": sum(1 for d in self.overruns if d <= edge),
            "sec_count": sum(1 for e in self.sec_events if e <= edge),
            "ded_count": sum(1 for e in self.ded_events if e <= edge),
            "valid_count": last.count if last else 0,
            "levels": list(last.levels) if last else [0, 0, 0, 0],
            "last_ded": bool(last.ded) if last else False,
            "running": self.running_at(edge),
            "in_reset": self.cut is not None and edge >= self.cut,
        }

    def events(self):
        for spectrum in self.spectra:
            if not spectrum.cut:
                yield spectrum.done, m.IRQ_SPECTRUM
        for edge in self.overruns:
            yield edge, m.IRQ_OVERRUN
        for edge in self.sec_events:
            yield edge, m.IRQ_SEC
        for edge in self.ded_events:
            yield edge, m.IRQ_DED


class PclkRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.int_rounds = m.INT_ROUNDS_RESET
        self.irq_enable = 0
        self.table_addr = 0
        self.wdata_lo = 0
        self.wdata_hi = 0
        self.rdata_hi = 0
        self.err_inject = 0

    def value(self, addr):
        return {
            m.REG_CTRL: self.enable,
            m.REG_INT_ROUNDS: self.int_rounds,
            m.REG_IRQ_ENABLE: self.irq_enable,
            m.REG_TABLE_ADDR: self.table_addr,
            m.REG_TABLE_WDATA_LO: self.wdata_lo,
            m.REG_TABLE_WDATA_HI: self.wdata_hi,
            m.REG_TABLE_RDATA_HI: self.rdata_hi,
            m.REG_ERR_INJECT: self.err_inject,
        }.get(addr)


class Scenario:
    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.ops = []
        self.vectors = {0: (np.zeros((m.ROUND_EDGES, 8), dtype=np.int64),
                            np.zeros(m.ROUND_EDGES, dtype=np.int64))}
        self.tables = {}

    def add_vector(self, codes, valid):
        codes = np.asarray(codes, dtype=np.int64).reshape(m.ROUND_EDGES, 8)
        valid = np.asarray(valid, dtype=np.int64).reshape(m.ROUND_EDGES)
        index = len(self.vectors)
        self.vectors[index] = (codes, valid)
        return index

    def add_table(self, words):
        index = len(self.tables)
        self.tables[index] = list(words)
        return index

    def op(self, kind, **args):
        self.ops.append(Op(kind, args))
        return self.ops[-1]


class Run:
    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.regs = PclkRegisters()
        self.table = [None] * m.MAX_LAGS
        self.table_writes = []
        self.epochs = []
        self.lo = self.hi = 0.0
        self.in_reset = True
        self.reset_seen = None
        self.anchor_index = 0
        self.anchor_edge = 0
        self.vector = 0
        self.tready = TREADY_HIGH
        self.snapshot_floor = None
        self.preset_windows = []
        self.preset_asserted = 0.0
        self.after_wait = False
        self.reads = []
        self.irq_clears = []
        self.irq_unknown = 0
        self.race_old = None
        self.spectra = []

    @property
    def epoch(self):
        return self.epochs[-1] if self.epochs else None

    @property
    def epoch_index(self):
        return len(self.epochs) - 1

    def step(self, low, high):
        self.lo += low
        self.hi += high
        self.after_wait = False

    def start_window(self):
        return self.lo, self.hi + (0.0 if self.after_wait else PCLK_EDGES)

    def execute(self):
        for op in self.scenario.ops:
            if self.epoch is not None:
                self.epoch.advance(self.lo)
            getattr(self, "op_" + op.kind)(op)
        self.finish()

    # table

    def table_for(self, spectrum):
        start = (spectrum.epoch, m.ROUND_EDGES * spectrum.last_round)
        epoch = self.epochs[spectrum.epoch]
        end = (spectrum.epoch, epoch.cut if spectrum.cut else spectrum.done)
        table = [None] * m.MAX_LAGS
        for epoch_index, lo, hi, word, value in self.table_writes:
            if (epoch_index, hi) < start:
                table[word] = value
            elif (epoch_index, lo) <= end:
                raise ScenarioError("table written during a readout")
        if any(word is None for word in table):
            raise ScenarioError("readout of an unwritten table word")
        return table

    def write_table(self, word, value, lo, hi):
        self.table[word] = value
        self.table_writes.append((self.epoch_index, lo, hi, word, value))

    # waits and anchors

    def op_wait_edge(self, op):
        target = self.anchor_edge + op.args["edge"]
        if self.in_reset:
            raise ScenarioError("edge wait during sample reset")
        if self.hi > target:
            raise ScenarioError("script late for edge %d (may be at %.0f)" % (target, self.hi))
        self.lo = self.hi = float(target)
        self.after_wait = True

    def op_wait_ns(self, op):
        self.step(op.args["ns"] / 0.8, op.args["ns"] / 0.8)

    def op_anchor(self, op):
        if self.epoch is None or self.in_reset or not self.epoch.quiet_at(self.lo):
            raise ScenarioError("anchor while the block is not quiet")
        position = self.timing.lerp("anchor", self.lo, self.hi)
        current = self.epoch_index
        self.table_writes = [(e, min(lo, position), min(hi, position), w, v) if e == current
                             else (e, lo, hi, w, v) for e, lo, hi, w, v in self.table_writes]
        self.reads = [(r[0], r[1], min(r[2], position), min(r[3], position)) + r[4:]
                      if r[1] == current else r for r in self.reads]
        self.irq_clears = [(e, min(lo, position), min(hi, position), bits) if e == current
                           else (e, lo, hi, bits) for e, lo, hi, bits in self.irq_clears]
        settle = position + CONFIG_EDGES[1] - CONFIG_EDGES[0]
        epoch = self.epoch
        epoch.config_events = [(min(v, settle), e, r) for v, e, r in epoch.config_events]
        epoch.inject_events = [(min(v, settle), f) for v, f in epoch.inject_events]
        epoch.policy = sorted((min(start, position), mode) for start, mode in epoch.policy)
        self.anchor_index += 1
        self.anchor_edge = m.ROUND_EDGES * int(math.ceil((position + op.args["gap"])
                                                         / m.ROUND_EDGES))
        self.lo = self.hi = float(position)

    def op_wait_e0(self, op):
        if not self.in_reset:
            raise ScenarioError("E0 wait outside reset")
        self.epochs.append(Epoch(self, len(self.epochs), self.vector))
        self.in_reset = False
        self.anchor_index += 1
        self.anchor_edge = 0
        self.lo = self.hi = 0.0
        self.after_wait = True
        resend = self.timing.lerp("resend", *RESEND_EDGES)
        self.epoch.add_config(resend, bool(self.regs.enable), self.regs.int_rounds)
        self.snapshot_floor = None

    def committed(self):
        return [s for epoch in self.epochs for s in epoch.spectra]

    def done_of(self, spectrum):
        epoch = self.epochs[spectrum.epoch]
        done = epoch.stream_done(spectrum, math.inf)
        if done is None:
            raise ScenarioError("spectrum never accepted under the scripted tready")
        epoch.advance(done)
        return done

    def commit_through(self, count):
        # the script waits here, so rounds may be decided ahead of its time
        epoch = self.epoch
        for _ in range(4096):
            if len(self.committed()) >= count:
                return self.committed()[count - 1]
            if not epoch.decide_next():
                break
        raise ScenarioError("waiting for spectrum %d, which is never committed" % count)

    def op_wait_spectra(self, op):
        spectrum = self.commit_through(op.args["count"])
        if spectrum.epoch != self.epoch_index or spectrum.cut:
            raise ScenarioError("waited spectrum is not a whole one of this epoch")
        done = self.done_of(spectrum)
        self.lo = max(self.lo, done + 1)
        self.hi = max(self.hi, done + 2)
        self.after_wait = True

    def op_check_spectra(self, op):
        pass

    # resets

    def op_smp_reset(self, op):
        if not op.args["active"]:
            if not self.in_reset:
                raise ScenarioError("sample reset released outside reset")
            return
        delay = op.args.get("delay_ns", 0.0) / 0.8
        lo, hi = self.lo + delay, self.hi + delay + PCLK_EDGES
        epoch = self.epoch
        cut = self.timing.lerp("reset_entry", lo + 1, hi + 4)
        epoch.advance(cut)
        epoch.cut = cut
        for spectrum in epoch.spectra:
            done = epoch.stream_done(spectrum, cut)
            if done is None or done >= cut - 1:
                spectrum.cut = True
        self.in_reset = True
        self.reset_seen = (lo + RESET_SEEN_EDGES[0], hi + RESET_SEEN_EDGES[1])

    def op_p_reset(self, op):
        epoch = self.epoch
        running = epoch is not None and not self.in_reset
        if op.args["active"]:
            self.preset_asserted = self.lo
            self.regs.reset()
            self.irq_unknown = 0xF
            if running and self.timing.preset_clears_config:
                epoch.add_config(self.lo + 4, False, m.INT_ROUNDS_RESET)
        else:
            if running:
                visible = self.timing.lerp("resend", self.lo + PRESET_RESEND_EDGES[0],
                                           self.hi + PRESET_RESEND_EDGES[1])
                epoch.add_config(visible, False, m.INT_ROUNDS_RESET)
            self.preset_windows.append((self.epoch_index, self.preset_asserted, self.hi))
            self.snapshot_floor = None
            self.after_wait = True

    def op_tready(self, op):
        self.tready = op.args["mode"]
        if self.epoch is not None and not self.in_reset:
            lo, hi = self.start_window()
            self.epoch.add_policy(lo, hi + PCLK_EDGES, op.args["mode"])

    def op_stim(self, op):
        block = self.anchor_edge + op.args["block"]
        if block <= self.hi + 2:
            raise ScenarioError("stimulus change scheduled in the past")
        self.epoch.stimulus.append((block, op.args["vector"]))
        self.vector = op.args["vector"]

    # APB

    def op_write(self, op):
        addr, data = op.args["addr"], op.args["data"]
        lo, hi = self.start_window()
        op.expect = self.write_register(addr & 0xFFC, data, lo, hi)
        duration = APB_TABLE_EDGES if addr & 0xFFC == m.REG_TABLE_WDATA_HI else APB_REGISTER_EDGES
        self.step(*duration)

    def write_register(self, addr, data, lo, hi):
        regs = self.regs
        if addr not in m.READ_WRITE_REGISTERS:
            return True
        if addr == m.REG_CTRL:
            regs.enable = data & 1
            self.send_config(lo, hi)
        elif addr == m.REG_INT_ROUNDS:
            if data & 0x1FFFFFF < 2:
                return True
            regs.int_rounds = data & 0x1FFFFFF
            self.send_config(lo, hi)
        elif addr == m.REG_IRQ_STATUS:
            self.irq_clears.append((self.epoch_index, lo, hi + 25, data & 0xF))
            self.irq_unknown &= ~data & 0xF
        elif addr == m.REG_IRQ_ENABLE:
            regs.irq_enable = data & 0xF
        elif addr == m.REG_TABLE_ADDR:
            regs.table_addr = data & 0x7F
        elif addr == m.REG_TABLE_WDATA_LO:
            regs.wdata_lo = data & m.WORD32
        elif addr == m.REG_TABLE_WDATA_HI:
            if self.in_reset:
                return True
            regs.wdata_hi = data & m.WORD32
            self.write_table(regs.table_addr, regs.wdata_hi << 32 | regs.wdata_lo,
                             lo, hi + APB_TABLE_EDGES[1])
        elif addr == m.REG_ERR_INJECT:
            regs.err_inject = data & m.ERR_INJECT_MASK
            if data & m.ERR_INJECT_ARM and not self.in_reset:
                fields = {"lag": data & 0x7F, "bit0": data >> 8 & 0x3F,
                          "bit1": data >> 16 & 0x3F, "double": bool(data >> 24 & 1),
                          "at_last": bool(data >> 25 & 1)}
                visible = self.timing.lerp("inject", lo + INJECT_EDGES[0], hi + INJECT_EDGES[1])
                self.epoch.inject_events.append((visible, fields))
        return False

    def send_config(self, lo, hi):
        if self.epoch is None or self.in_reset:
            return
        visible = self.timing.lerp("config", lo + CONFIG_EDGES[0], hi + CONFIG_EDGES[1])
        self.epoch.add_config(visible, bool(self.regs.enable), self.regs.int_rounds)

    def op_read(self, op):
        lo, hi = self.start_window()
        addr = op.args["addr"] & 0xFFC
        table_read = addr == m.REG_TABLE_RDATA_LO
        if "value" in op.args:
            op.expect = ("value", op.args["value"], op.args.get("mask", m.WORD32))
        elif addr not in m.MAPPED_REGISTERS:
            op.expect = ("error",)
        elif table_read:
            if self.in_reset:
                op.expect = ("error",)
            else:
                word = self.table[self.regs.table_addr]
                if word is None:
                    raise ScenarioError("read of an undefined table word")
                self.regs.rdata_hi = word >> 32
                op.expect = ("value", word & m.WORD32, m.WORD32)
        elif addr == m.REG_TABLE_RDATA_HI and self.regs.rdata_hi is None:
            raise ScenarioError("TABLE_RDATA_HI read after a read with two outcomes")
        elif self.regs.value(addr) is not None:
            op.expect = ("value", self.regs.value(addr), m.WORD32)
        else:
            self.reads.append((op, self.epoch_index, lo, hi + APB_REGISTER_EDGES[1],
                               self.snapshot_floor, self.in_reset, self.irq_unknown,
                               len(self.irq_clears)))
        self.step(*(APB_TABLE_EDGES if table_read else APB_REGISTER_EDGES))

    def op_read_table_either(self, op):
        word = self.table[self.regs.table_addr]
        if word is None:
            raise ScenarioError("read of an undefined table word")
        op.expect = ("either", word & m.WORD32)
        self.step(*APB_TABLE_EDGES)

    def op_poll(self, op):
        addr, mask, value = op.args["addr"], op.args["mask"], op.args["value"]
        if addr == m.REG_STATUS and mask == m.STATUS_SMP_RESET:
            if value:
                if not self.in_reset:
                    raise ScenarioError("poll for reset outside reset")
                event = self.reset_seen
                self.snapshot_floor = ("reset", self.epoch_index)
            else:
                event = RESET_SEEN_EDGES
                self.snapshot_floor = (self.epoch_index, RESET_SEEN_EDGES[1])
        elif addr == m.REG_SPECTRUM_COUNT and mask == m.WORD32:
            epoch_spectra = [s for s in self.epoch.spectra if not s.cut]
            if len(epoch_spectra) < value:
                before = len(self.committed()) - len(epoch_spectra)
                self.commit_through(before + value)
                epoch_spectra = [s for s in self.epoch.spectra if not s.cut]
            done = self.done_of(epoch_spectra[value - 1])
            event = (done, done + SNAPSHOT_EDGES)
            self.snapshot_floor = (self.epoch_index, done)
        else:
            raise ScenarioError("poll of a register the model does not follow")
        self.lo = max(self.lo, event[0]) + APB_REGISTER_EDGES[0]
        self.hi = max(self.hi, event[1]) + 2 * APB_REGISTER_EDGES[1]
        self.after_wait = False

    def op_table_load(self, op):
        table = self.scenario.tables[op.args["table"]]
        lo = self.lo
        self.step(m.MAX_LAGS * (2 * APB_REGISTER_EDGES[0] + APB_TABLE_EDGES[0]),
                  m.MAX_LAGS * (2 * APB_REGISTER_EDGES[1] + APB_TABLE_EDGES[1]))
        for word, value in enumerate(table):
            self.write_table(word, value, lo, self.hi)
        self.regs.table_addr = m.MAX_LAGS - 1
        self.regs.wdata_lo = table[-1] & m.WORD32
        self.regs.wdata_hi = table[-1] >> 32

    def op_table_verify(self, op):
        table = self.scenario.tables[op.args["table"]]
        if self.in_reset or list(table) != self.table:
            raise ScenarioError("table verify against a table that is not the model's")
        self.regs.table_addr = m.MAX_LAGS - 1
        self.regs.rdata_hi = table[-1] >> 32
        self.step(m.MAX_LAGS * (APB_REGISTER_EDGES[0] + 2 * APB_TABLE_EDGES[0]),
                  m.MAX_LAGS * (APB_REGISTER_EDGES[1] + 2 * APB_TABLE_EDGES[1]))

    def op_table_race(self, op):
        word, value = op.args["word"], op.args["value"]
        if self.table[word] is None:
            raise ScenarioError("table race on an undefined word")
        self.race_old = (word, self.table[word])
        self.regs.table_addr = word
        self.regs.wdata_lo = value & m.WORD32
        self.regs.wdata_hi = value >> 32
        lo = self.lo
        self.step(3 * APB_REGISTER_EDGES[0], 2 * APB_REGISTER_EDGES[1] + APB_TABLE_EDGES[1])
        self.write_table(word, None, lo, self.hi)

    def op_table_either(self, op):
        word = op.args["word"]
        if self.race_old is None or self.race_old[0] != word or self.table[word] is not None:
            raise ScenarioError("table check without a cut table write")
        op.args["old"] = self.race_old[1]
        self.regs.table_addr = word
        self.regs.rdata_hi = None
        self.step(APB_REGISTER_EDGES[0] * 2 + APB_TABLE_EDGES[0],
                  APB_REGISTER_EDGES[1] * 2 + APB_TABLE_EDGES[1])

    def op_check_irq(self, op):
        op.args["enable"] = self.regs.irq_enable
        self.reads.append((op, self.epoch_index, self.lo, self.hi + 50, self.snapshot_floor,
                           self.in_reset, self.irq_unknown, len(self.irq_clears)))
        self.step(PCLK_EDGES, 2 * PCLK_EDGES)

    def op_read_lags(self, op):
        self.step(*APB_REGISTER_EDGES)

    def op_latency(self, op):
        self.step(*APB_REGISTER_EDGES)

    def op_check_aclk_stopped(self, op):
        pass

    def op_check_pready_low(self, op):
        pass

    def op_figure(self, op):
        pass

    def op_end(self, op):
        self.step(op.args["settle_ns"] / 0.8, op.args["settle_ns"] / 0.8)

    # results

    def finish(self):
        horizon = self.hi + m.ROUND_EDGES * 40
        for epoch in self.epochs:
            epoch.advance(epoch.cut if epoch.cut is not None else horizon)
            if epoch.cut is None and not epoch.quiet_at(horizon):
                raise ScenarioError("block still running at the end of the script")
            for spectrum in epoch.spectra:
                if not spectrum.cut:
                    spectrum.done = epoch.stream_done(spectrum, math.inf)
                    if spectrum.done is None:
                        raise ScenarioError("spectrum never accepted")
            epoch.datapath()
        self.spectra = [s for epoch in self.epochs for s in epoch.spectra]
        last = self.epoch
        for spectrum in last.spectra:
            if spectrum.done is not None and spectrum.done > self.hi:
                raise ScenarioError("spectrum done after the end of the script")
        for entry in self.reads:
            self.resolve(*entry)

    def resolve(self, op, epoch_index, lo, hi, floor, in_reset, unknown, clears):
        start = lo - SNAPSHOT_EDGES
        if floor is not None and floor[0] == epoch_index:
            start = max(start, floor[1])
        for preset_epoch, asserted, released in self.preset_windows:
            if (preset_epoch == epoch_index and lo > asserted
                    and lo - SNAPSHOT_EDGES < released):
                raise ScenarioError("status read before the snapshot after presetn")
        if op.kind == "check_irq":
            status, mask = self.irq_read(epoch_index, start, hi, unknown, clears)
            if unknown & op.args["enable"]:
                raise ScenarioError("irq level depends on a bit that presetn left open")
            op.expect = bool(status & op.args["enable"])
            return
        addr = op.args["addr"] & 0xFFC
        if in_reset:
            if floor != ("reset", epoch_index):
                raise ScenarioError("status read in reset before the reset is seen")
            if addr == m.REG_STATUS:
                op.expect = ("value", m.STATUS_SMP_RESET, m.WORD32 & ~m.STATUS_CFG_BUSY)
            elif addr == m.REG_IRQ_STATUS:
                raise ScenarioError("interrupt status read in reset")
            else:
                op.expect = ("value", 0, m.WORD32)
            return
        if addr == m.REG_IRQ_STATUS:
            value, mask = self.irq_read(epoch_index, start, hi, unknown, clears)
            op.expect = ("value", value, mask)
            return
        if start < RESET_SEEN_EDGES[1]:
            raise ScenarioError("status read before the end of reset is seen")
        epoch = self.epochs[epoch_index]
        early, late = epoch.status_at(start), epoch.status_at(hi)
        if addr == m.REG_STATUS:
            mask = op.args.get("mask", m.WORD32) & ~m.STATUS_CFG_BUSY
            values = [((m.STATUS_RUNNING if s["running"] else 0)
                       | (m.STATUS_LAST_DED if s["last_ded"] else 0)) & mask
                      for s in (early, late)]
        else:
            values = [self.status_register(addr, s) for s in (early, late)]
            mask = m.WORD32
        if values[0] != values[1] or early["in_reset"] or late["in_reset"]:
            raise ScenarioError("read of %03x is not settled (%s)" % (addr, values))
        op.expect = ("value", values[1], mask)

    @staticmethod
    def status_register(addr, status):
        if addr == m.REG_SPECTRUM_COUNT:
            return status["spectrum_count"]
        if addr == m.REG_OVERRUN_COUNT:
            return status["overrun_count"]
        if addr == m.REG_SEC_COUNT:
            return status["sec_count"]
        if addr == m.REG_DED_COUNT:
            return status["ded_count"]
        if addr == m.REG_VALID_COUNT_LO:
            return status["valid_count"] & m.WORD32
        if addr == m.REG_VALID_COUNT_HI:
            return status["valid_count"] >> 32
        level = (addr - m.REG_LEVEL_BASE) // 4
        count = status["levels"][level // 2]
        return count >> 32 if level % 2 else count & m.WORD32

    def irq_read(self, epoch_index, start, hi, unknown, clear_count):
        # an event counts once its snapshot has surely arrived
        value = 0
        for bit in (m.IRQ_SPECTRUM, m.IRQ_OVERRUN, m.IRQ_SEC, m.IRQ_DED):
            if unknown & bit:
                continue
            clears = [c for c in self.irq_clears[:clear_count] if c[3] & bit]
            last_clear = max(clears, key=lambda c: (c[0], c[2]), default=None)
            for epoch in self.epochs[:epoch_index + 1]:
                for edge, event_bit in epoch.events():
                    if event_bit != bit:
                        continue
                    seen_from, seen_to = edge, edge + SNAPSHOT_EDGES
                    if epoch.index == epoch_index and seen_to > start and seen_from <= hi:
                        raise ScenarioError("interrupt event in flight at a read")
                    if (epoch.index, seen_from) > (epoch_index, hi):
                        continue
                    if last_clear is not None:
                        if (epoch.index, seen_to) < (last_clear[0], last_clear[1]):
                            continue
                        if (epoch.index, seen_from) <= (last_clear[0], last_clear[2]):
                            raise ScenarioError("interrupt event races its clear")
                    value |= bit
        return value, m.WORD32 & ~unknown


def run_scenario(scenario, timing=Timing()):
    run = Run(scenario, timing)
    run.execute()
    return run
