import unittest

import numpy as np

import acs_model as m
from acs_block import Scenario, Timing, TREADY_LOW, run_scenario
from acs_cases import config_edge, identity_table, random_table
from test_lags import direct_product

ROUND = m.ROUND_EDGES


def scenario_with(rounds, steps, vectors=1, seed=10, table=None, valid_rate=1.0):
    # steps are (edge, address, data), (block, "stim", vector) or (edge, "tready", mode)
    rng = np.random.default_rng(seed)
    scenario = Scenario("unit", watchdog_us=100)
    ids = []
    for _ in range(vectors):
        valid = (rng.random(ROUND) < valid_rate).astype(np.int64)
        ids.append(scenario.add_vector(rng.integers(0, 4, size=(ROUND, 8)), valid))
    table_id = scenario.add_table(table or identity_table())
    scenario.op("smp_reset", active=False)
    scenario.op("wait_e0", timeout_ns=2000)
    scenario.op("table_load", table=table_id)
    scenario.op("write", addr=m.REG_INT_ROUNDS, data=rounds)
    scenario.op("anchor", gap=64)
    scenario.op("stim", block=8, vector=ids[0])
    for edge, addr, data in steps:
        if addr == "stim":
            scenario.op("stim", block=edge, vector=ids[data])
        elif addr == "tready":
            scenario.op("wait_edge", edge=edge)
            scenario.op("tready", mode=data)
        else:
            scenario.op("wait_edge", edge=edge)
            scenario.op("write", addr=addr, data=data)
    scenario.op("end", settle_ns=3000)
    return scenario


def relative_tags(run):
    epoch = run.epochs[0]
    base = run.anchor_edge // ROUND
    return {r - base: tags for r, tags in epoch.tags.items()}, base


class Controller(unittest.TestCase):
    def test_flush_only_from_idle_and_back_to_back(self):
        run = run_scenario(scenario_with(4, [(config_edge(2), m.REG_CTRL, 1),
                                             (ROUND * 14, m.REG_CTRL, 0)]))
        tags, _ = relative_tags(run)
        self.assertTrue(tags[2].discard)
        self.assertNotIn(1, tags)
        for first in (3, 7, 11):
            self.assertTrue(tags[first].first and not tags[first].discard)
            self.assertTrue(tags[first + 3].last)
            for inner in (first + 1, first + 2):
                self.assertFalse(tags[inner].first or tags[inner].last or tags[inner].discard)

    def test_enable_seen_by_the_first_decision(self):
        scenario = Scenario("unit", watchdog_us=100)
        scenario.op("smp_reset", active=False)
        scenario.op("wait_e0", timeout_ns=2000)
        scenario.op("write", addr=m.REG_CTRL, data=1)
        scenario.op("wait_edge", edge=ROUND * 8)
        scenario.op("write", addr=m.REG_CTRL, data=0)
        scenario.op("end", settle_ns=3000)
        run = run_scenario(scenario, Timing(config=0.0, resend=0.0))
        tags = run.epochs[0].tags
        self.assertTrue(tags[1].discard)
        self.assertTrue(tags[2].first)

    def test_int_rounds_latched_at_start(self):
        run = run_scenario(scenario_with(20, [(config_edge(2), m.REG_CTRL, 1),
                                              (ROUND * 18, m.REG_INT_ROUNDS, 12),
                                              (ROUND * 40, m.REG_CTRL, 0)]))
        tags, _ = relative_tags(run)
        lasts = sorted(r for r, t in tags.items() if t.last)
        self.assertEqual(lasts, [22, 34])
        self.assertTrue(tags[23].first)

    def test_overrun_keeps_the_half(self):
        run = run_scenario(scenario_with(2, [
            (40, "tready", TREADY_LOW), (config_edge(2), m.REG_CTRL, 1),
            (ROUND * 12, m.REG_CTRL, 0), (ROUND * 20, "tready", 1)]))
        tags, base = relative_tags(run)
        epoch = run.epochs[0]
        self.assertEqual([s.last_round - base for s in epoch.spectra], [4])
        self.assertEqual([(d + 2) // ROUND - base for d in epoch.overruns], [6, 8, 10, 12])
        self.assertEqual({tags[r].half for r in range(5, 13)}, {1 - tags[3].half})

    def test_enable_low_abandons(self):
        run = run_scenario(scenario_with(8, [(config_edge(2), m.REG_CTRL, 1),
                                             (ROUND * 6, m.REG_CTRL, 0),
                                             (config_edge(12), m.REG_CTRL, 1),
                                             (ROUND * 22, m.REG_CTRL, 0)]))
        tags, base = relative_tags(run)
        epoch = run.epochs[0]
        self.assertNotIn(8, tags)
        self.assertTrue(tags[12].discard)
        self.assertEqual([s.last_round - base for s in epoch.spectra], [20])
        self.assertEqual(epoch.overruns, [])


class Datapath(unittest.TestCase):
    def check_sums(self, run, spectrum):
        epoch = run.epochs[0]
        blocks = ROUND * (spectrum.last_round + 2)
        codes, valid = epoch.block_arrays(blocks)
        start = ROUND * (spectrum.first_round - 1)
        end = ROUND * spectrum.last_round
        for lag in (0, 1, 7, 8, 33, 64, 95, 120, 127):
            group = lag // 8
            first = start + 4 * group - 3
            last = end + 4 * group - 4
            direct = sum(direct_product(codes, valid, lag, t) for t in range(first, last + 1))
            self.assertEqual(spectrum.lag_sums[lag], direct, lag)
        first, last = start - 3, end - 4
        self.assertEqual(spectrum.count, 8 * int(valid[first:last + 1].sum()))
        for level in range(4):
            direct = sum(int(valid[t]) * int((codes[t] == level).sum())
                         for t in range(first, last + 1))
            self.assertEqual(spectrum.levels[level], direct)

    def test_sums_follow_definition_with_changing_vectors(self):
        steps = [(block, "stim", index % 3) for index, block in
                 enumerate((301, 517, 700, 777, 1100, 1234))]
        steps += [(config_edge(2), m.REG_CTRL, 1), (ROUND * 40, m.REG_CTRL, 0)]
        run = run_scenario(scenario_with(12, steps, vectors=3, valid_rate=0.7))
        self.assertEqual([s.half for s in run.spectra], [0, 1, 0])
        for spectrum in run.spectra:
            self.check_sums(run, spectrum)

    def test_beats_carry_corrected_lags(self):
        rng = np.random.default_rng(11)
        table = random_table(rng)
        run = run_scenario(scenario_with(12, [(config_edge(2), m.REG_CTRL, 1),
                                              (ROUND * 16, m.REG_CTRL, 0)], table=table))
        spectrum = run.spectra[0]
        for lag in range(m.MAX_LAGS):
            gain, offset = m.to_signed(table[lag] >> 32, 32), m.to_signed(table[lag], 32)
            normalized = m.normalize(spectrum.lag_sums[lag], spectrum.count)
            value = m.sat32(((normalized - offset) * gain) >> 30)
            word = spectrum.beats[lag // 2] >> (32 * (lag % 2)) & m.WORD32
            self.assertEqual(m.to_signed(word, 32), value, lag)

    def test_constant_input_gives_exact_lag_zero(self):
        scenario = scenario_with(16, [(config_edge(2), m.REG_CTRL, 1),
                                      (ROUND * 20, m.REG_CTRL, 0)])
        scenario.vectors[1] = (np.full((ROUND, 8), 3), np.ones(ROUND, dtype=np.int64))
        spectrum = run_scenario(scenario).spectra[0]
        self.assertEqual(spectrum.count, 8 * 64 * 16)
        self.assertEqual(spectrum.lag_sums, [9 * spectrum.count] * m.MAX_LAGS)
        self.assertEqual(spectrum.values, [9 << 27] * m.MAX_LAGS)


class Injection(unittest.TestCase):
    def run_with(self, value, edge=ROUND * 8, timing=Timing()):
        scenario = scenario_with(12, [(config_edge(2), m.REG_CTRL, 1),
                                      (edge, m.REG_ERR_INJECT, value),
                                      (ROUND * 16, m.REG_CTRL, 0)])
        clean = run_scenario(scenario_with(12, [(config_edge(2), m.REG_CTRL, 1),
                                                (ROUND * 16, m.REG_CTRL, 0)]))
        return run_scenario(scenario, timing), clean

    def test_single_error_in_slot_a_is_corrected(self):
        run, clean = self.run_with(m.ERR_INJECT_ARM | 21 | 5 << 8)
        epoch = run.epochs[0]
        self.assertEqual((len(epoch.sec_events), len(epoch.ded_events)), (1, 0))
        self.assertEqual(run.spectra[0].lag_sums, clean.spectra[0].lag_sums)
        self.assertFalse(run.spectra[0].ded)

    def test_double_error_in_slot_a_is_flagged_and_kept(self):
        run, clean = self.run_with(m.ERR_INJECT_ARM | 21 | 5 << 8 | 30 << 16 | 1 << 24)
        epoch = run.epochs[0]
        self.assertEqual((len(epoch.sec_events), len(epoch.ded_events)), (0, 1))
        self.assertTrue(run.spectra[0].ded)
        difference = [a != b for a, b in zip(run.spectra[0].lag_sums, clean.spectra[0].lag_sums)]
        self.assertEqual(difference.index(True), 21)
        self.assertEqual(sum(difference), 1)

    def test_double_error_at_last_is_found_by_the_readout(self):
        run, clean = self.run_with(m.ERR_INJECT_ARM | 50 | 37 << 8 | 38 << 16 | 3 << 24)
        epoch = run.epochs[0]
        self.assertEqual(len(epoch.ded_events), 1)
        self.assertGreater(epoch.ded_events[0], ROUND * (run.spectra[0].last_round + 1))
        self.assertTrue(run.spectra[0].ded)
        raw = (clean.spectra[0].lag_sums[50] & m.DATA_MASK) ^ (3 << 37)
        self.assertEqual(run.spectra[0].lag_sums[50], m.to_signed(raw, m.DATA_BITS))

    def test_check_bit_error_leaves_data(self):
        run, clean = self.run_with(m.ERR_INJECT_ARM | 77 | 42 << 8 | 2 << 24)
        self.assertEqual(len(run.epochs[0].sec_events), 1)
        self.assertEqual(run.spectra[0].lag_sums, clean.spectra[0].lag_sums)


if __name__ == "__main__":
    unittest.main()
