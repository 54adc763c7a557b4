import itertools
import random
import unittest

import acs_model as m


def parity_check(data, bit):
    value = 0
    for i in range(m.DATA_BITS):
        if m.DATA_COLUMNS[i] >> bit & 1:
            value ^= data >> i & 1
    return value


class HsiaoColumns(unittest.TestCase):
    def test_data_columns(self):
        weight3 = sorted(v for v in range(128) if bin(v).count("1") == 3)
        self.assertEqual(len(weight3), 35)
        self.assertEqual(list(m.DATA_COLUMNS[:35]), weight3)
        self.assertEqual(list(m.DATA_COLUMNS[:5]), [7, 11, 13, 14, 19])
        self.assertEqual(list(m.DATA_COLUMNS[35:]), [31, 47, 55, 59])

    def test_check_columns(self):
        self.assertEqual(list(m.COLUMNS[39:]), [1, 2, 4, 8, 16, 32, 64])

    def test_columns_distinct_and_odd(self):
        self.assertEqual(len(set(m.COLUMNS)), m.CODE_BITS)
        for column in m.COLUMNS:
            self.assertEqual(bin(column).count("1") % 2, 1)


class Encoder(unittest.TestCase):
    def test_check_bits_follow_parity_equations(self):
        generator = random.Random(1)
        values = [0, m.DATA_MASK, 1, 1 << 38] + [generator.getrandbits(39) for _ in range(200)]
        for data in values:
            word = m.encode(data)
            self.assertEqual(word & m.DATA_MASK, data)
            for bit in range(m.CHECK_BITS):
                self.assertEqual(word >> (39 + bit) & 1, parity_check(data, bit), (data, bit))


class Decoder(unittest.TestCase):
    def setUp(self):
        generator = random.Random(2)
        self.values = [0, m.DATA_MASK] + [generator.getrandbits(39) for _ in range(6)]

    def test_clean_words(self):
        for data in self.values:
            self.assertEqual(m.decode(m.encode(data)), (data, "ok"))

    def test_every_single_error_is_corrected(self):
        for data in self.values:
            for bit in range(m.CODE_BITS):
                self.assertEqual(m.decode(m.encode(data) ^ 1 << bit), (data, "sec"), bit)

    def test_every_double_error_is_detected_and_returned_as_read(self):
        for data in self.values[:3]:
            for first, second in itertools.combinations(range(m.CODE_BITS), 2):
                word = m.encode(data) ^ 1 << first ^ 1 << second
                self.assertEqual(m.decode(word), (word & m.DATA_MASK, "ded"), (first, second))


if __name__ == "__main__":
    unittest.main()
