"""Test stimulus against the specification's sample function."""

import unittest

import numpy as np

from model import stimulus
from model.grid import AIR_INDEX_MODULUS


def reference_sample(c, i):
    # Typed from the specification's Test stimulus block, one operation a line
    h = (i * 0x9E3779B1 + (c + 1) * 0x85EBCA77) % 2**32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) % 2**32
    h = h ^ (h >> 12)
    low = h & 0x7FFF
    high = (h >> 15) & 0x7FFF
    signed_low = low - 0x8000 if low >= 0x4000 else low
    signed_high = high - 0x8000 if high >= 0x4000 else high
    return signed_low >> (c % 4), signed_high >> (c % 4)


class StimulusTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(7)
        self.indices = [0, 1, 2**31 - 1, AIR_INDEX_MODULUS - 1] + [int(v) for v in rng.integers(0, AIR_INDEX_MODULUS, 300)]

    def test_scalar_matches_reference(self):
        for c in range(16):
            for i in self.indices:
                self.assertEqual(stimulus.sample(c, i), reference_sample(c, i), (c, i))

    def test_vector_matches_scalar(self):
        for c in range(16):
            real, imag = stimulus.samples(c, self.indices)
            for n, i in enumerate(self.indices):
                self.assertEqual((int(real[n]), int(imag[n])), reference_sample(c, i), (c, i))

    def test_range_by_carrier(self):
        indices = np.arange(300_000)
        for c in range(16):
            limit = 1 << (14 - c % 4)
            for values in stimulus.samples(c, indices):
                self.assertGreaterEqual(values.min(), -limit)
                self.assertLessEqual(values.max(), limit - 1)
                self.assertEqual(values.min(), -limit, "full range reached")

    def test_lane_sample_packing(self):
        for c in range(16):
            for i in self.indices[:50]:
                real, imag = stimulus.sample(c, i)
                word = stimulus.pack(real, imag)
                self.assertLess(word, 1 << 30)
                self.assertEqual(word >> 15, real & 0x7FFF)
                self.assertEqual(stimulus.unpack(word), (real, imag))


if __name__ == "__main__":
    unittest.main()
