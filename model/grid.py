"""Air index arithmetic, frame number choice and the symbol grid."""

from dataclasses import dataclass

SAMPLES_PER_FRAME = 1_228_800
FRAME_NUMBERS = 1024
AIR_INDEX_MODULUS = FRAME_NUMBERS * SAMPLES_PER_FRAME

HALF_SUBFRAME_SAMPLES = 61_440
HALF_SUBFRAMES_PER_FRAME = 20
SYMBOLS_PER_HALF_SUBFRAME = 56
SYMBOLS_PER_SLOT = 14
SLOTS_PER_HALF_SUBFRAME = 4

FFT_SIZE = 1024
LONG_PREFIX = 136
NORMAL_PREFIX = 72


# Air index arithmetic

def wrap(index):
    return index % AIR_INDEX_MODULUS


def difference(a, b):
    """a - b modulo M, taken in [-M/2, M/2)."""
    d = (a - b) % AIR_INDEX_MODULUS
    if d >= AIR_INDEX_MODULUS // 2:
        d -= AIR_INDEX_MODULUS
    return d


def at_or_after(a, b):
    return difference(a, b) >= 0


# Lane frame number and air index

def choose_frame(position, lane_offset, timing_frame, timing_position):
    """Frame number F that a lane takes at its first entry after lock."""
    d = (position - lane_offset) - timing_position
    if d >= SAMPLES_PER_FRAME // 2:
        return (timing_frame - 1) % FRAME_NUMBERS
    if d < -(SAMPLES_PER_FRAME // 2):
        return (timing_frame + 1) % FRAME_NUMBERS
    return timing_frame % FRAME_NUMBERS


def air_index(frame, position, lane_offset):
    return wrap(frame * SAMPLES_PER_FRAME + position - lane_offset)


# Symbol grid

def cyclic_prefix(symbol):
    return LONG_PREFIX if symbol == 0 else NORMAL_PREFIX


def symbol_offset(symbol):
    """Start of symbol l within its half subframe."""
    if symbol == 0:
        return 0
    return LONG_PREFIX + FFT_SIZE + (NORMAL_PREFIX + FFT_SIZE) * (symbol - 1)


@dataclass(frozen=True)
class Symbol:
    frame: int
    half_subframe: int
    symbol: int

    def __post_init__(self):
        if not 0 <= self.frame < FRAME_NUMBERS:
            raise ValueError(f"frame {self.frame} out of range")
        if not 0 <= self.half_subframe < HALF_SUBFRAMES_PER_FRAME:
            raise ValueError(f"half subframe {self.half_subframe} out of range")
        if not 0 <= self.symbol < SYMBOLS_PER_HALF_SUBFRAME:
            raise ValueError(f"symbol {self.symbol} out of range")

    @property
    def start(self):
        return (self.frame * SAMPLES_PER_FRAME
                + self.half_subframe * HALF_SUBFRAME_SAMPLES
                + symbol_offset(self.symbol))

    @property
    def prefix(self):
        return cyclic_prefix(self.symbol)

    @property
    def length(self):
        return self.prefix + FFT_SIZE

    @property
    def window_start(self):
        return self.start + self.prefix

    @property
    def end(self):
        """One past the last sample, the start of the next symbol (modulo M)."""
        return wrap(self.start + self.length)

    @property
    def frame_id(self):
        return self.frame % 256

    @property
    def subframe_id(self):
        return self.half_subframe // 2

    @property
    def slot_id(self):
        return (SLOTS_PER_HALF_SUBFRAME * (self.half_subframe % 2)
                + self.symbol // SYMBOLS_PER_SLOT)

    @property
    def symbol_id(self):
        return self.symbol % SYMBOLS_PER_SLOT

    def next(self):
        return symbol_containing(self.end)


def symbol_containing(index):
    index = wrap(index)
    frame, offset = divmod(index, SAMPLES_PER_FRAME)
    half_subframe, offset = divmod(offset, HALF_SUBFRAME_SAMPLES)
    if offset < LONG_PREFIX + FFT_SIZE:
        symbol = 0
    else:
        symbol = 1 + (offset - LONG_PREFIX - FFT_SIZE) // (NORMAL_PREFIX + FFT_SIZE)
    return Symbol(frame, half_subframe, symbol)


def first_symbol_at_or_after(index):
    """The symbol where tracking from a join index begins."""
    symbol = symbol_containing(index)
    if symbol.start != wrap(index):
        symbol = symbol.next()
    return symbol


def symbols_of_frame(frame):
    for half_subframe in range(HALF_SUBFRAMES_PER_FRAME):
        for symbol in range(SYMBOLS_PER_HALF_SUBFRAME):
            yield Symbol(frame, half_subframe, symbol)
