"""Bit-exact fixed-point 1,024-point FFT of the specification, and the pipeline's input order.

fft1024(re, im) takes integer arrays whose last axis holds x[0..1023] in natural order and returns
X[0..1023] in natural order. butterfly, twiddle and rotate are its steps, stage by stage, on arrays
in position order. input_order() gives the sample that each path takes in each cycle.
"""

import numpy as np

POINTS = 1024
STAGES = 10
CYCLES = 256
PATHS = 4

_positions = np.arange(POINTS)


def _round_half_away(value):
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def _saturate(value):
    return np.clip(value, -32768, 32767)


def _frequency_bit(j):
    return (_positions >> (9 - j)) & 1


def _twiddle(stage):
    """Angle index m, length L and radius R of the twiddle after a stage, for every position."""
    if stage == 5:
        k5 = sum(_frequency_bit(j) << j for j in range(5))
        return (_positions % 32) * k5, 1024, 16384
    first = 0 if stage < 5 else 5
    t = stage - first
    k = sum(_frequency_bit(first + j) << j for j in range(t))
    n = (_positions >> (9 - stage)) & 1
    return n * k, 2 ** (t + 1), 512


def twiddle(stage):
    """Coefficients after a stage (1 to 9) per position: (cosine, sine, log2 of the radius)."""
    m, length, radius = _twiddle(stage)
    angle = 2 * np.pi * m / length
    cosine = _round_half_away(radius * np.cos(angle))
    sine = _round_half_away(radius * np.sin(angle))
    return cosine, sine, int(radius).bit_length() - 1


_TABLES = {stage: twiddle(stage) for stage in range(1, STAGES)}


def butterfly(xr, xi, stage):
    """Butterflies of a stage on arrays (..., 1024) in position order, halved or saturated."""
    span = 1 << (STAGES - stage)
    batch = xr.shape[:-1]
    xr = xr.reshape(batch + (POINTS // (2 * span), 2, span))
    xi = xi.reshape(batch + (POINTS // (2 * span), 2, span))
    pair_r = np.stack((xr[..., 0, :] + xr[..., 1, :], xr[..., 0, :] - xr[..., 1, :]), axis=-2)
    pair_i = np.stack((xi[..., 0, :] + xi[..., 1, :], xi[..., 0, :] - xi[..., 1, :]), axis=-2)
    if stage % 2:
        pair_r = (pair_r + 1) >> 1
        pair_i = (pair_i + 1) >> 1
    else:
        pair_r = _saturate(pair_r)
        pair_i = _saturate(pair_i)
    return pair_r.reshape(batch + (POINTS,)), pair_i.reshape(batch + (POINTS,))


def rotate(xr, xi, stage):
    """Twiddle after a stage (1 to 9), rounded and saturated; m = 0 saturates too."""
    cosine, sine, shift = _TABLES[stage]
    half = 1 << (shift - 1)
    rotated_r = (xr * cosine + xi * sine + half) >> shift
    rotated_i = (xi * cosine - xr * sine + half) >> shift
    return _saturate(rotated_r), _saturate(rotated_i)


def fft1024(re, im):
    """Transform integer arrays (..., 1024) in natural order; returns (re, im) of X in natural order."""
    xr = np.array(re, dtype=np.int64)
    xi = np.array(im, dtype=np.int64)
    if xr.shape[-1] != POINTS or xr.shape != xi.shape:
        raise ValueError("fft1024 needs two arrays of equal shape with 1,024 points on the last axis")
    for stage in range(1, STAGES + 1):
        xr, xi = butterfly(xr, xi, stage)
        if stage < STAGES:
            xr, xi = rotate(xr, xi, stage)
    order = bit_reverse(_positions, 10)
    return xr[..., order], xi[..., order]


def bit_reverse(value, width):
    value = np.asarray(value)
    result = np.zeros_like(value)
    for bit in range(width):
        result |= ((value >> bit) & 1) << (width - 1 - bit)
    return result


def input_order():
    """Index into x[0..1023] of the sample that path p takes in cycle t, as an array [t, p]."""
    t = np.arange(CYCLES)[:, None]
    p = np.arange(PATHS)[None, :]
    return 256 * p + t // 2 + 128 * (t % 2)

