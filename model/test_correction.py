import random
import unittest
from fractions import Fraction

import acs_model as m


def floor_div(numerator, denominator):
    return int(Fraction(numerator, denominator).__floor__())


class Reciprocal(unittest.TestCase):
    def test_range_and_value(self):
        generator = random.Random(6)
        counts = list(range(1, 600)) + [2 ** k for k in range(34)] + [
            generator.randrange(1, 1 << 34) for _ in range(500)] + [(1 << 34) - 1]
        for count in counts:
            recip, lead = m.reciprocal(count)
            self.assertTrue(1 << lead <= count < 1 << (lead + 1))
            self.assertEqual(recip, int(Fraction(1 << (lead + 32), count)))
            self.assertTrue((1 << 31) <= recip <= (1 << 32), count)
            if lead <= 30:
                self.assertGreater(recip, 1 << 31)

    def test_lower_bound_is_reached_for_large_counts(self):
        self.assertEqual(m.reciprocal((1 << 34) - 1)[0], 1 << 31)

    def test_zero(self):
        self.assertEqual(m.reciprocal(0), (0, 0))


class Normalization(unittest.TestCase):
    def test_exact_floor_of_the_product(self):
        generator = random.Random(7)
        for _ in range(3000):
            count = generator.randrange(1, 1 << 34)
            lag_sum = generator.randrange(-9 * count, 9 * count + 1)
            recip, lead = m.reciprocal(count)
            expected = floor_div(lag_sum * recip, 1 << (lead + 5))
            self.assertEqual(m.normalize(lag_sum, count), m.sat32(expected))

    def test_close_to_the_ratio(self):
        generator = random.Random(8)
        for _ in range(2000):
            count = generator.randrange(1, 1 << 34)
            lag_sum = generator.randrange(-9 * count, 9 * count + 1)
            ratio = Fraction(lag_sum * (1 << 27), count)
            self.assertLessEqual(abs(m.normalize(lag_sum, count) - ratio), 3)

    def test_powers_of_two_are_exact(self):
        for count in (512, 1024, 8192, 1 << 20):
            self.assertEqual(m.normalize(9 * count, count), 9 << 27)
            self.assertEqual(m.normalize(-count, count), -(1 << 27))

    def test_saturation_and_zero_count(self):
        self.assertEqual(m.normalize(1 << 38, 1), (1 << 31) - 1)
        self.assertEqual(m.normalize(-(1 << 38), 1), -(1 << 31))
        self.assertEqual(m.normalize(12345, 0), 0)


class Correction(unittest.TestCase):
    def test_identity(self):
        for value in (0, 1, -1, 9 << 27, -(1 << 31), (1 << 31) - 1):
            self.assertEqual(m.correct(value, 0, 1 << 30), value)

    def test_exact_products(self):
        generator = random.Random(9)
        for _ in range(3000):
            r = generator.randrange(-(1 << 31), 1 << 31)
            offset = generator.randrange(-(1 << 31), 1 << 31)
            gain = generator.randrange(-(1 << 31), 1 << 31)
            expected = floor_div((r - offset) * gain, 1 << 30)
            expected = max(-(1 << 31), min((1 << 31) - 1, expected))
            self.assertEqual(m.correct(r, offset, gain), expected)

    def test_extremes_saturate(self):
        self.assertEqual(m.correct((1 << 31) - 1, -(1 << 31), (1 << 31) - 1), (1 << 31) - 1)
        self.assertEqual(m.correct((1 << 31) - 1, -(1 << 31), -(1 << 31)), -(1 << 31))


class Packing(unittest.TestCase):
    def test_beats(self):
        values = [((-1) ** k) * (k * 1000003) for k in range(128)]
        beats = m.pack_beats(values)
        self.assertEqual(len(beats), 64)
        for beat, word in enumerate(beats):
            self.assertEqual(m.to_signed(word, 32), values[2 * beat])
            self.assertEqual(m.to_signed(word >> 32, 32), values[2 * beat + 1])

    def test_table_word(self):
        word = m.table_word(-5, -7)
        self.assertEqual(word, 0xFFFFFFFBFFFFFFF9)
        self.assertEqual(m.table_fields(word), (-5, -7))


if __name__ == "__main__":
    unittest.main()
