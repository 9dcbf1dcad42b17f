"""Test stimulus shared by the testbench and the model."""

import numpy as np

WORD_MASK = 0xFFFF_FFFF
SAMPLE_BITS = 15
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1


def _signed15(value):
    return ((value & SAMPLE_MASK) ^ 0x4000) - 0x4000


def sample(carrier, index):
    """(I, Q) of carrier c at air index i, both 15-bit signed integers."""
    h = (index * 0x9E3779B1 + (carrier + 1) * 0x85EBCA77) & WORD_MASK
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & WORD_MASK
    h ^= h >> 12
    shift = carrier % 4
    return _signed15(h) >> shift, _signed15(h >> 15) >> shift


def samples(carrier, indices):
    """Vector form of sample() for an array of air indices, as int64 arrays."""
    # Air indices stay below 2^31, so every product fits in 64 bits unsigned.
    i = np.asarray(indices, dtype=np.uint64)
    h = (i * np.uint64(0x9E3779B1) + np.uint64((carrier + 1) * 0x85EBCA77)) & np.uint64(WORD_MASK)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(WORD_MASK)
    h ^= h >> np.uint64(12)
    h = h.astype(np.int64)
    shift = carrier % 4
    real = (((h & SAMPLE_MASK) ^ 0x4000) - 0x4000) >> shift
    imag = ((((h >> 15) & SAMPLE_MASK) ^ 0x4000) - 0x4000) >> shift
    return real, imag


def pack(real, imag):
    """30-bit lane sample {I[14:0], Q[14:0]}."""
    return ((real & SAMPLE_MASK) << SAMPLE_BITS) | (imag & SAMPLE_MASK)


def unpack(word):
    return _signed15(word >> SAMPLE_BITS), _signed15(word)
