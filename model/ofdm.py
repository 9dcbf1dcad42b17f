"""FFT window and transform of one carrier-symbol."""

import numpy as np

from model import grid, packet, stimulus
from model.fft import fft1024

USED_BINS = np.concatenate([np.arange(628, 1024), np.arange(0, 396)])


def window_indices(symbol):
    return [grid.wrap(symbol.window_start + n) for n in range(grid.FFT_SIZE)]


def fft_window(carrier, symbol, source=stimulus.samples):
    """The 1,024 input samples (I, Q) of a carrier-symbol, cyclic prefix removed."""
    real, imag = source(carrier, window_indices(symbol))
    return np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64)


def transform(real, imag):
    """Bins X[0..1023] in natural order, as int64 arrays."""
    out_real, out_imag = fft1024(real, imag)
    return np.asarray(out_real, dtype=np.int64), np.asarray(out_imag, dtype=np.int64)


def subcarriers(real, imag):
    """The 792 used bins in subcarrier order (bins 628 to 1023, then 0 to 395)."""
    return real[USED_BINS], imag[USED_BINS]


def symbol_bins(carrier, symbol, source=stimulus.samples):
    return transform(*fft_window(carrier, symbol, source))


def symbol_packet(carrier, symbol, sequence=0, eaxc_id=None, settings=packet.Settings(),
                  source=stimulus.samples):
    """eCPRI packet of a carrier-symbol. The eAxC ID defaults to the carrier number."""
    real, imag = subcarriers(*symbol_bins(carrier, symbol, source))
    return packet.ecpri_packet(real, imag, symbol.frame_id, symbol.subframe_id, symbol.slot_id,
                               symbol.symbol_id, carrier if eaxc_id is None else eaxc_id,
                               sequence, settings)
