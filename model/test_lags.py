import unittest

import numpy as np

import acs_model as m

WEIGHT = {0: -3, 1: -1, 2: 1, 3: 3}


def direct_product(codes, valid, lag, block):
    total = 0
    for j in range(8):
        sample = 8 * block + j
        earlier = sample - lag
        if earlier < 0:
            continue
        if valid[sample // 8] and valid[earlier // 8]:
            new = WEIGHT[codes[sample // 8][sample % 8]]
            old = WEIGHT[codes[earlier // 8][earlier % 8]]
            total += new * old
    return total


class BlockProducts(unittest.TestCase):
    def test_products_follow_definition(self):
        rng = np.random.default_rng(3)
        codes = rng.integers(0, 4, size=(24, 8))
        valid = rng.integers(0, 2, size=24)
        products = m.block_products(codes, valid)
        for lag in list(range(0, 20)) + [63, 64, 100, 127]:
            for block in range(24):
                self.assertEqual(products[lag, block], direct_product(codes, valid, lag, block),
                                 (lag, block))

    def test_weights(self):
        self.assertEqual([m.weight(q) for q in range(4)], [-3, -1, 1, 3])

    def test_bound(self):
        products = m.block_products(np.full((20, 8), 3), np.ones(20))
        self.assertEqual(products[:, 17:].max(), 72)


class Windows(unittest.TestCase):
    def test_dump_window_is_64_edges_ending_at_b_plus_4g(self):
        for round_index in (2, 5, 40):
            for group in range(16):
                first, last = m.dump_blocks(round_index, group)
                self.assertEqual(last - first + 1, 64)
                self.assertEqual(last + m.ACCUMULATE_DELAY, 64 * round_index + 4 * group)

    def test_windows_in_numbers(self):
        # block t enters the accumulators at edge t + 4; round 2 starts after edge 128
        self.assertEqual(m.dump_blocks(2, 0), (61, 124))
        self.assertEqual(m.dump_blocks(2, 15), (121, 184))
        self.assertEqual(m.count_blocks(3, 10), (125, 636))

    def test_consecutive_dumps_tile_the_stream(self):
        for group in range(16):
            self.assertEqual(m.dump_blocks(7, group)[0], m.dump_blocks(6, group)[1] + 1)

    def test_count_window_is_group_0s(self):
        first, last = m.count_blocks(3, 10)
        self.assertEqual(first, m.dump_blocks(3, 0)[0])
        self.assertEqual(last, m.dump_blocks(10, 0)[1])

    def test_periodic_stimulus_gives_same_sums_at_any_offset(self):
        rng = np.random.default_rng(4)
        for period in (8, 16, 64):
            codes = np.tile(rng.integers(0, 4, size=(period, 8)), (640 // period, 1))
            valid = np.tile(rng.integers(0, 2, size=period), 640 // period)
            sums = m.BlockSums(codes, valid)
            for lag in (0, 1, 9, 77, 127):
                reference = sums.lag_sum(lag, 64, 127)
                for offset in (65, 100, 300, 511):
                    self.assertEqual(sums.lag_sum(lag, offset, offset + 63), reference)

    def test_level_counts(self):
        rng = np.random.default_rng(5)
        codes = rng.integers(0, 4, size=(50, 8))
        valid = rng.integers(0, 2, size=50)
        sums = m.BlockSums(codes, valid)
        counts = sums.level_counts(10, 40)
        for level in range(4):
            direct = sum(int(valid[t]) * int((codes[t] == level).sum()) for t in range(10, 41))
            self.assertEqual(counts[level], direct)


if __name__ == "__main__":
    unittest.main()
