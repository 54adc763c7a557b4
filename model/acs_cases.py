import numpy as np

import acs_model as m
from acs_block import Scenario, TREADY_HIGH, TREADY_HOLD_LAST, TREADY_LOW

ROUND = m.ROUND_EDGES


def config_edge(round_index):
    # the write is seen by this round's decision point and by no earlier one
    return ROUND * round_index - 82


def random_vector(rng, valid=None):
    codes = rng.integers(0, 4, size=(ROUND, 8))
    if valid is None:
        valid = np.ones(ROUND, dtype=np.int64)
    return codes, valid


def constant_vector(code, valid=None):
    codes = np.full((ROUND, 8), code)
    if valid is None:
        valid = np.ones(ROUND, dtype=np.int64)
    return codes, valid


# bits that a write to each register can change, ARM included
NAMED_BITS = {
    m.REG_CTRL: 0x1, m.REG_INT_ROUNDS: 0x1FFFFFF, m.REG_IRQ_STATUS: 0xF,
    m.REG_IRQ_ENABLE: 0xF, m.REG_TABLE_ADDR: 0x7F,
    m.REG_ERR_INJECT: m.ERR_INJECT_MASK | m.ERR_INJECT_ARM,
}


def unnamed_bits(addr):
    return m.WORD32 & ~NAMED_BITS[addr]


def identity_table():
    return [m.table_word(1 << 30, 0)] * m.MAX_LAGS


def random_table(rng):
    gains = rng.integers(int(0.75 * (1 << 30)), int(1.25 * (1 << 30)), size=m.MAX_LAGS)
    offsets = rng.integers(-(1 << 24), 1 << 24, size=m.MAX_LAGS)
    words = [m.table_word(int(g), int(o)) for g, o in zip(gains, offsets)]
    extremes = [(-(1 << 31), 0), ((1 << 31) - 1, 0), (1 << 30, -(1 << 31)),
                (1 << 30, (1 << 31) - 1), (-(1 << 31), (1 << 31) - 1), (0, 12345)]
    for index, (gain, offset) in enumerate(extremes):
        words[7 + 13 * index] = m.table_word(gain, offset)
    return words


def boot(scenario):
    scenario.op("wait_ns", ns=50)
    scenario.op("p_reset", active=False)
    scenario.op("wait_ns", ns=30)
    scenario.op("smp_reset", active=False)
    scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("read", addr=m.REG_ID, value=m.BLOCK_ID)
    scenario.op("read_lags")


def write_at(scenario, edge, addr, data):
    scenario.op("wait_edge", edge=edge)
    scenario.op("write", addr=addr, data=data)


def read_counts(scenario, levels=True):
    scenario.op("read", addr=m.REG_VALID_COUNT_LO)
    if levels:
        scenario.op("read", addr=m.REG_VALID_COUNT_HI)
        for index in range(8):
            scenario.op("read", addr=m.REG_LEVEL_BASE + 4 * index)


def read_status(scenario):
    for addr in (m.REG_SPECTRUM_COUNT, m.REG_OVERRUN_COUNT, m.REG_SEC_COUNT,
                 m.REG_DED_COUNT, m.REG_STATUS):
        scenario.op("read", addr=addr)


def blank_boundary(scenario, boundary, vector, before=8, after=8):
    scenario.op("stim", block=boundary - before, vector=0)
    scenario.op("stim", block=boundary + after, vector=vector)


def finish(scenario):
    scenario.op("wait_ns", ns=1500)
    read_status(scenario)
    scenario.op("end", settle_ns=500)


def workload():
    rng = np.random.default_rng(101)
    scenario = Scenario("workload", watchdog_us=80)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    spectra = 6
    for index in range(1, spectra + 1):
        scenario.op("wait_spectra", count=index, timeout_ns=4000)
        if index == spectra:
            scenario.op("write", addr=m.REG_CTRL, data=0)
        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32,
                    value=index, levels_first=True)
        read_counts(scenario)
        scenario.op("read", addr=m.REG_OVERRUN_COUNT)
    scenario.op("figure", first=0, last=spectra - 1)
    finish(scenario)
    return scenario


def dr1():
    scenario = Scenario("dr1", watchdog_us=60)
    plus3 = scenario.add_vector(*constant_vector(3))
    minus1 = scenario.add_vector(*constant_vector(1))
    alternate = np.tile(np.array([3, 0] * 4), (ROUND, 1))
    every_other = np.array([1, 0] * (ROUND // 2))
    mixed = scenario.add_vector(alternate, every_other)
    table = scenario.add_table(identity_table())
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=plus3)
    blank_boundary(scenario, ROUND * 22, minus1)
    blank_boundary(scenario, ROUND * 42, mixed)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    for index in range(1, 4):
        scenario.op("wait_spectra", count=index, timeout_ns=4000)
        if index == 3:
            scenario.op("write", addr=m.REG_CTRL, data=0)
        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32,
                    value=index, levels_first=True)
        read_counts(scenario)
    finish(scenario)
    return scenario


def dr2():
    rng = np.random.default_rng(202)
    scenario = Scenario("dr2", watchdog_us=60)
    vectors = [scenario.add_vector(*random_vector(rng)) for _ in range(4)]
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=2)
    scenario.op("tready", mode=TREADY_HOLD_LAST)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vectors[0])
    for index, last_round in enumerate(range(4, 42, 2)):
        blank_boundary(scenario, ROUND * last_round, vectors[(index + 1) % 4])
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    for release_round in (17, 31):
        scenario.op("wait_edge", edge=ROUND * release_round + 8)
        scenario.op("tready", mode=TREADY_HIGH)
        scenario.op("wait_edge", edge=ROUND * release_round + 40)
        scenario.op("tready", mode=TREADY_HOLD_LAST)
    write_at(scenario, ROUND * 40, m.REG_CTRL, 0)
    scenario.op("wait_edge", edge=ROUND * 45 + 8)
    scenario.op("tready", mode=TREADY_HIGH)
    scenario.op("check_spectra", count=2)
    scenario.op("wait_spectra", count=3, timeout_ns=2000)
    scenario.op("wait_ns", ns=1500)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    finish(scenario)
    return scenario


def zero_sum_lag(codes, valid, low, high):
    sums = m.BlockSums(np.tile(codes, (3, 1)), np.tile(valid, 3))
    for lag in range(low, high):
        if sums.lag_sum(lag, ROUND, 2 * ROUND - 1) == 0:
            return lag
    return None


def dr3():
    scenario = Scenario("dr3", watchdog_us=80)
    seed = 303
    while True:
        rng = np.random.default_rng(seed)
        codes, valid = random_vector(rng)
        zero_lag = zero_sum_lag(codes, valid, 24, 88)
        if zero_lag is not None:
            break
        seed += 1
    vector = scenario.add_vector(codes, valid)
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    # every other integration takes one injection, so that status reads settle
    injections = [
        (1, 12, 17, 5, 0, False, False),
        (3, 52, zero_lag, 3, 20, True, False),
        (5, 92, 50, 37, 38, True, True),
        (7, 132, 77, 42, 0, False, True),
        (9, 172, 40, 45, 44, True, False),
        (11, 212, 0, 45, 0, False, True),
    ]
    for spectrum, round_index, lag, bit0, bit1, double, at_last in injections:
        value = (m.ERR_INJECT_ARM | lag | bit0 << 8 | bit1 << 16 | int(double) << 24
                 | int(at_last) << 25)
        write_at(scenario, ROUND * round_index, m.REG_ERR_INJECT, value)
        scenario.op("read", addr=m.REG_ERR_INJECT)
        scenario.op("wait_spectra", count=spectrum, timeout_ns=4000)
        if spectrum == 11:
            scenario.op("write", addr=m.REG_CTRL, data=0)
        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32,
                    value=spectrum, levels_first=True)
        scenario.op("read", addr=m.REG_SEC_COUNT)
        scenario.op("read", addr=m.REG_DED_COUNT)
        scenario.op("read", addr=m.REG_STATUS, mask=m.STATUS_LAST_DED)
    scenario.op("wait_ns", ns=1500)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_DED)
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_DED)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("check_irq")
    finish(scenario)
    return scenario


def dr4():
    rng = np.random.default_rng(404)
    scenario = Scenario("dr4", watchdog_us=80)
    first = scenario.add_vector(*random_vector(rng))
    second = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=first)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    scenario.op("wait_spectra", count=1, timeout_ns=4000)
    scenario.op("wait_edge", edge=ROUND * 34 + 300)
    scenario.op("smp_reset", active=True)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=1)
    scenario.op("read", addr=m.REG_STATUS)
    scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
    scenario.op("read", addr=m.REG_VALID_COUNT_LO)
    scenario.op("check_aclk_stopped")
    scenario.op("smp_reset", active=False)
    scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("wait_spectra", count=3, timeout_ns=6000)
    write_at(scenario, ROUND * 36, m.REG_CTRL, 0)
    scenario.op("stim", block=ROUND * 38, vector=second)
    write_at(scenario, config_edge(40), m.REG_CTRL, 1)
    scenario.op("wait_spectra", count=5, timeout_ns=6000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=3)
    read_counts(scenario, levels=False)
    finish(scenario)
    return scenario


def dr5():
    rng = np.random.default_rng(505)
    scenario = Scenario("dr5", watchdog_us=80)
    vector = scenario.add_vector(*random_vector(rng))
    burst = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    boundary = ROUND * 22
    scenario.op("stim", block=boundary - 37, vector=0)
    scenario.op("stim", block=boundary + 29, vector=vector)
    scenario.op("stim", block=ROUND * 41, vector=0)
    # a 16-block valid burst across the end of integrations 3 and 5
    probes = {3: (62, 8), 5: (102, 10)}
    for last_round, lead in probes.values():
        scenario.op("stim", block=ROUND * last_round - lead, vector=burst)
        scenario.op("stim", block=ROUND * last_round - lead + 16, vector=0)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    for index in range(1, 8):
        scenario.op("wait_spectra", count=index, timeout_ns=4000)
        if index == 7:
            scenario.op("write", addr=m.REG_CTRL, data=0)
        scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32,
                    value=index, levels_first=True)
        read_counts(scenario)
        if index in probes:
            scenario.op("latency", lead=probes[index][1])
    finish(scenario)
    return scenario


def dr6():
    rng = np.random.default_rng(606)
    scenario = Scenario("dr6", watchdog_us=60)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    scenario.op("wait_spectra", count=1, timeout_ns=4000)
    scenario.op("write", addr=m.REG_TABLE_ADDR, data=37)
    scenario.op("wait_edge", edge=ROUND * 31)
    scenario.op("smp_reset", active=True)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=1)
    scenario.op("read", addr=m.REG_TABLE_RDATA_LO, at_once=True)
    scenario.op("write", addr=m.REG_TABLE_WDATA_HI, data=0x12345678, at_once=True)
    scenario.op("read", addr=m.REG_STATUS)
    scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
    scenario.op("read", addr=m.REG_VALID_COUNT_LO)
    scenario.op("read", addr=m.REG_CTRL)
    scenario.op("read", addr=m.REG_INT_ROUNDS)
    scenario.op("smp_reset", active=False)
    scenario.op("read", addr=m.REG_TABLE_RDATA_LO, at_once=True)
    scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("read_table_either")
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("read", addr=m.REG_TABLE_RDATA_LO)
    scenario.op("read", addr=m.REG_TABLE_RDATA_HI)
    scenario.op("wait_spectra", count=2, timeout_ns=6000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1)
    read_counts(scenario)
    finish(scenario)
    return scenario


def dr7():
    rng = np.random.default_rng(707)
    scenario = Scenario("dr7", watchdog_us=200)
    vector = scenario.add_vector(*random_vector(rng))
    words = random_table(rng)
    table = scenario.add_table(words)
    race_word = 5
    race_value = m.table_word(0x3FEDCBA9, -0x123456)
    changed = list(words)
    changed[race_word] = race_value
    table_after = scenario.add_table(changed)
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    scenario.op("wait_spectra", count=1, timeout_ns=4000)

    scenario.op("wait_edge", edge=ROUND * 36)
    scenario.op("p_reset", active=True)
    scenario.op("check_pready_low")
    scenario.op("wait_ns", ns=30)
    scenario.op("p_reset", active=False, access_next=True)
    scenario.op("read", addr=m.REG_CTRL)
    for addr in (m.REG_INT_ROUNDS, m.REG_IRQ_ENABLE, m.REG_TABLE_ADDR,
                 m.REG_TABLE_WDATA_LO, m.REG_ERR_INJECT):
        scenario.op("read", addr=addr)
    scenario.op("table_verify", table=table)
    read_status(scenario)

    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("anchor", gap=64)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    scenario.op("wait_spectra", count=2, timeout_ns=4000)

    scenario.op("smp_reset", active=True, delay_ns=85)
    scenario.op("table_race", word=race_word, value=race_value)
    scenario.op("smp_reset", active=False)
    scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("table_either", word=race_word, value=race_value)
    scenario.op("write", addr=m.REG_TABLE_WDATA_LO, data=race_value & m.WORD32)
    scenario.op("write", addr=m.REG_TABLE_WDATA_HI, data=race_value >> 32)
    scenario.op("read", addr=m.REG_CTRL)
    scenario.op("read", addr=m.REG_INT_ROUNDS)
    scenario.op("wait_spectra", count=3, timeout_ns=6000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("table_verify", table=table_after)
    finish(scenario)
    return scenario


def dr8():
    rng = np.random.default_rng(808)
    scenario = Scenario("dr8", watchdog_us=60)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    for phase in range(4):
        scenario.op("wait_edge", edge=ROUND * 5 + 16 * phase + phase)
        scenario.op("smp_reset", active=True)
        scenario.op("wait_ns", ns=60)
        scenario.op("check_aclk_stopped")
        scenario.op("smp_reset", active=False)
        scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("wait_spectra", count=1, timeout_ns=6000)

    # rst_smp_n low for two cycles at each phase, the first during the next readout
    for phase in range(4):
        edge = ROUND * 41 if phase == 0 else ROUND * 5 + 16 * phase + phase
        scenario.op("wait_edge", edge=edge)
        scenario.op("smp_reset", active=True, cycles=2)
        scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("poll", addr=m.REG_STATUS, mask=m.STATUS_SMP_RESET, value=0)
    scenario.op("wait_spectra", count=3, timeout_ns=6000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1)
    read_counts(scenario)
    finish(scenario)
    return scenario


def dr9():
    rng = np.random.default_rng(909)
    scenario = Scenario("dr9", watchdog_us=80)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=20)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    # lowered below the running round index
    write_at(scenario, ROUND * 19, m.REG_INT_ROUNDS, 16)
    scenario.op("wait_spectra", count=1, timeout_ns=4000)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=1, levels_first=True)
    scenario.op("read", addr=m.REG_VALID_COUNT_LO)
    scenario.op("read", addr=m.REG_VALID_COUNT_HI)
    write_at(scenario, ROUND * 48, m.REG_INT_ROUNDS, 24)
    scenario.op("wait_spectra", count=4, timeout_ns=4000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=4, levels_first=True)
    read_counts(scenario)
    scenario.op("read", addr=m.REG_INT_ROUNDS)
    finish(scenario)
    return scenario


def apb():
    rng = np.random.default_rng(1001)
    scenario = Scenario("apb", watchdog_us=120)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)

    for addr in (m.REG_CTRL, m.REG_INT_ROUNDS, m.REG_STATUS, m.REG_IRQ_STATUS,
                 m.REG_IRQ_ENABLE) + m.STATUS_REGISTERS + (
                 m.REG_TABLE_ADDR, m.REG_TABLE_WDATA_LO, m.REG_TABLE_WDATA_HI,
                 m.REG_TABLE_RDATA_HI, m.REG_ERR_INJECT):
        scenario.op("read", addr=addr)
    scenario.op("read", addr=m.REG_ID | 3, value=m.BLOCK_ID)

    for addr in (0x01C, 0x058, 0x05C, 0x078, 0x07C, 0x080, 0x400, 0xFFC):
        scenario.op("read", addr=addr)
        scenario.op("write", addr=addr, data=0xFFFFFFFF)
    for addr in m.READ_ONLY_REGISTERS:
        scenario.op("write", addr=addr, data=0xA5A5A5A5)
    scenario.op("read", addr=m.REG_ID, value=m.BLOCK_ID)
    read_status(scenario)

    for addr, data in ((m.REG_CTRL, 0xFFFFFFFE), (m.REG_INT_ROUNDS, 0xFFFFFFFF),
                       (m.REG_INT_ROUNDS, 0), (m.REG_INT_ROUNDS, 1), (m.REG_INT_ROUNDS, 2),
                       (m.REG_IRQ_ENABLE, 0xFFFFFFFF), (m.REG_TABLE_ADDR, 0xFFFFFFFF),
                       (m.REG_TABLE_WDATA_LO, 0x89ABCDEF), (m.REG_TABLE_WDATA_HI, 0x76543210),
                       (m.REG_ERR_INJECT, 0x7FFFFFFF)):
        scenario.op("write", addr=addr, data=data)
        scenario.op("read", addr=addr)
    scenario.op("read", addr=m.REG_TABLE_RDATA_LO)
    scenario.op("read", addr=m.REG_TABLE_RDATA_HI)

    # ones in unnamed bits alone change nothing, and INT_ROUNDS then fails its bound
    for addr in (m.REG_CTRL, m.REG_INT_ROUNDS, m.REG_IRQ_ENABLE, m.REG_TABLE_ADDR,
                 m.REG_ERR_INJECT):
        scenario.op("write", addr=addr, data=unnamed_bits(addr))
        scenario.op("read", addr=addr)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=unnamed_bits(m.REG_INT_ROUNDS) | 3)
    scenario.op("read", addr=m.REG_INT_ROUNDS)
    for addr in (m.REG_IRQ_ENABLE, m.REG_ERR_INJECT):
        scenario.op("write", addr=addr, data=0)
        scenario.op("read", addr=addr)

    scenario.op("table_load", table=table)
    scenario.op("table_verify", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("tready", mode=TREADY_LOW)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, m.WORD32)
    scenario.op("read", addr=m.REG_CTRL)
    write_at(scenario, ROUND * 6, m.REG_ERR_INJECT, m.ERR_INJECT_ARM | 9 | 12 << 8)
    write_at(scenario, ROUND * 10, m.REG_ERR_INJECT,
             m.ERR_INJECT_ARM | 66 | 40 << 8 | 44 << 16 | 1 << 24)
    scenario.op("wait_edge", edge=ROUND * 36)
    scenario.op("tready", mode=TREADY_HIGH)
    write_at(scenario, ROUND * 37, m.REG_CTRL, 0)
    scenario.op("wait_spectra", count=1, timeout_ns=4000)
    scenario.op("wait_ns", ns=1500)
    read_status(scenario)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_STATUS, data=unnamed_bits(m.REG_IRQ_STATUS))
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=unnamed_bits(m.REG_IRQ_ENABLE))
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_OVERRUN)
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_STATUS, data=m.IRQ_OVERRUN)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_STATUS, data=0)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("write", addr=m.REG_IRQ_ENABLE, data=m.IRQ_SEC | m.IRQ_SPECTRUM)
    scenario.op("check_irq")
    scenario.op("write", addr=m.REG_IRQ_STATUS, data=0xF)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    scenario.op("check_irq")

    scenario.op("p_reset", active=True)
    scenario.op("check_pready_low")
    scenario.op("wait_ns", ns=40)
    scenario.op("p_reset", active=False, access_next=True)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=100)
    scenario.op("read", addr=m.REG_INT_ROUNDS)
    scenario.op("read", addr=m.REG_CTRL)
    scenario.op("read", addr=m.REG_IRQ_ENABLE)
    scenario.op("table_verify", table=table)
    finish(scenario)
    return scenario


def overrun():
    rng = np.random.default_rng(1111)
    scenario = Scenario("overrun", watchdog_us=60)
    vector = scenario.add_vector(*random_vector(rng))
    table = scenario.add_table(random_table(rng))
    boot(scenario)
    scenario.op("table_load", table=table)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=4)
    scenario.op("tready", mode=TREADY_LOW)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=vector)
    write_at(scenario, config_edge(2), m.REG_CTRL, 1)
    scenario.op("wait_edge", edge=ROUND * 30)
    scenario.op("check_spectra", count=0)
    scenario.op("read", addr=m.REG_SPECTRUM_COUNT)
    scenario.op("wait_edge", edge=ROUND * 40 - 20)
    scenario.op("tready", mode=TREADY_HIGH)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=16)
    scenario.op("wait_spectra", count=2, timeout_ns=6000)
    scenario.op("write", addr=m.REG_CTRL, data=0)
    scenario.op("poll", addr=m.REG_SPECTRUM_COUNT, mask=m.WORD32, value=2)
    read_counts(scenario, levels=False)
    scenario.op("read", addr=m.REG_OVERRUN_COUNT)
    scenario.op("wait_ns", ns=1500)
    scenario.op("read", addr=m.REG_IRQ_STATUS)
    finish(scenario)
    return scenario


SCENARIOS = {
    "workload": workload, "dr1": dr1, "dr2": dr2, "dr3": dr3, "dr4": dr4, "dr5": dr5,
    "dr6": dr6, "dr7": dr7, "dr8": dr8, "dr9": dr9, "apb": apb, "overrun": overrun,
}


# correction unit, driven alone with lag sums, valid counts and tables

CORRECTION_COUNTS = (
    0, 1, 12345, (1 << 20) + 7, (1 << 31) - 1,
    1 << 31, (1 << 31) + 1, (1 << 31) + 0x2F5A3, (1 << 32) - 1,
    1 << 32, (1 << 32) + 1, (1 << 32) + 0x1C0FFEE,
    (1 << 33) + 3, (1 << 33) + 0x0BADF00D, (1 << 34) - 1,
)


def boundary_sum(rng, count, below):
    # S * R is just above (or just below) a multiple of 2^(e+5), so that r sits
    # next to a step of the floor and any error in the low product bits shows
    recip, lead = m.reciprocal(count)
    modulus = 1 << (lead + 5)
    zeros = (recip & -recip).bit_length() - 1
    if zeros >= lead + 5:
        return 0
    reduced = modulus >> zeros
    inverse = pow(recip >> zeros, -1, reduced)
    for _ in range(1000):
        residue = int(rng.integers(0, 32)) << zeros
        if below:
            residue = modulus - residue - (1 << zeros)
        base = (residue >> zeros) * inverse % reduced
        steps = int(rng.integers(-64, 64))
        value = base + steps * reduced
        if abs(value) < 15 * count and -(1 << 38) <= value < (1 << 38):
            return value
    raise ValueError("no boundary sum for N = %d" % count)


def correction_lags(rng, count):
    identity = m.table_word(1 << 30, 0)
    sums = []
    table = []
    if count:
        for lag in range(64):
            sums.append(boundary_sum(rng, count, lag % 2 == 1))
            table.append(identity)
    else:
        sums += [int(v) for v in rng.integers(-(1 << 38), 1 << 38, size=64)]
        table += [identity] * 64
    limit = max(9 * count, 1)
    for lag in range(64, 112):
        sums.append(int(rng.integers(-limit, limit + 1)))
        gain = int(rng.integers(-(1 << 31), 1 << 31))
        offset = int(rng.integers(-(1 << 31), 1 << 31)) if lag % 4 == 0 else int(
            rng.integers(-(1 << 28), 1 << 28))
        table.append(m.table_word(gain, offset))
    extremes = [-(1 << 38), (1 << 38) - 1, 0, 1, -1, 9 * count, -9 * count, 16 * count,
                -16 * count, 16 * count - 1, -16 * count - 1, (1 << 37) + 12345]
    extremes += [int(v) for v in rng.integers(-(1 << 38), 1 << 38, size=16 - len(extremes))]
    tables = [(-(1 << 31), 0), ((1 << 31) - 1, 0), (1 << 30, -(1 << 31)),
              (1 << 30, (1 << 31) - 1), (-(1 << 31), (1 << 31) - 1), ((1 << 31) - 1, -(1 << 31))]
    for index, value in enumerate(extremes):
        sums.append(max(-(1 << 38), min((1 << 38) - 1, value)))
        gain, offset = tables[index % len(tables)] if index < 12 else (1 << 30, 0)
        table.append(m.table_word(gain, offset))
    return sums, table


def correction():
    rng = np.random.default_rng(1313)
    spectra = []
    for count in CORRECTION_COUNTS:
        sums, table = correction_lags(rng, count)
        levels = [int(v) for v in rng.integers(0, 1 << 34, size=4)]
        values = m.corrected_spectrum(sums, count, table)
        spectra.append({"count": count, "levels": levels, "sums": sums, "table": table,
                        "beats": m.pack_beats(values)})
    return spectra
