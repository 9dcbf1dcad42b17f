"""CPRI option 10 lane framing: framer, deframer and the lane's air index."""

from dataclasses import dataclass, field

from model import grid, stimulus

WORDS_PER_BASIC_FRAME = 96
BASIC_FRAMES_PER_HYPERFRAME = 256
HYPERFRAMES_PER_FRAME = 150
SAMPLES_PER_BASIC_FRAME = 32
CONTAINERS = 4
CONTAINER_WORDS = 15
SAMPLE_BITS = 30
CONTAINER_BITS = SAMPLES_PER_BASIC_FRAME * SAMPLE_BITS

CONTROL_HEADER = 0b10
DATA_HEADER = 0b01
HYPERFRAME_MARKER = 0x78
BASIC_FRAME_TYPE = 0x1E

DEFAULT_AXC_START = 6
FIRST_AXC_START = 6
LAST_AXC_START = 36

WORD_MASK = (1 << 64) - 1
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1


# Positions

def position(hyperframe, basic_frame, sample_number=0):
    return (hyperframe * BASIC_FRAMES_PER_HYPERFRAME + basic_frame) * SAMPLES_PER_BASIC_FRAME + sample_number


def split_position(lane_position):
    """(HFN, basic frame number, sample number) of a frame position."""
    basic_frames, sample_number = divmod(lane_position, SAMPLES_PER_BASIC_FRAME)
    hyperframe, basic_frame = divmod(basic_frames, BASIC_FRAMES_PER_HYPERFRAME)
    return hyperframe, basic_frame, sample_number


def next_basic_frame(hyperframe, basic_frame):
    basic_frame += 1
    if basic_frame == BASIC_FRAMES_PER_HYPERFRAME:
        basic_frame = 0
        hyperframe = (hyperframe + 1) % HYPERFRAMES_PER_FRAME
    return hyperframe, basic_frame


# Word contents

def control_block(hyperframe, basic_frame):
    block_type = HYPERFRAME_MARKER if basic_frame == 0 else BASIC_FRAME_TYPE
    return (block_type << 56) | (hyperframe << 48) | (basic_frame << 40)


def pack_container(samples):
    """32 lane samples (30 bits each) to 15 words, sample 0 in the top bits of word 0."""
    if len(samples) != SAMPLES_PER_BASIC_FRAME:
        raise ValueError("a container holds 32 samples")
    vector = 0
    for word in samples:
        vector = (vector << SAMPLE_BITS) | (word & SAMPLE_MASK)
    return [(vector >> (64 * (CONTAINER_WORDS - 1 - w))) & WORD_MASK for w in range(CONTAINER_WORDS)]


def unpack_container(words):
    vector = 0
    for word in words:
        vector = (vector << 64) | word
    return [(vector >> (CONTAINER_BITS - SAMPLE_BITS * (j + 1))) & SAMPLE_MASK
            for j in range(SAMPLES_PER_BASIC_FRAME)]


def samples_completed(container_word):
    """Sample numbers whose last bit lies in word w of a container."""
    first_bit = 64 * container_word
    last_bit = first_bit + 63
    return [j for j in range(SAMPLES_PER_BASIC_FRAME) if first_bit <= SAMPLE_BITS * j + SAMPLE_BITS - 1 <= last_bit]


def basic_frame_words(hyperframe, basic_frame, containers, axc_start=DEFAULT_AXC_START, filler=0):
    """96 (header, data) pairs of one basic frame.

    containers holds four lists of 32 lane samples. Words that carry neither
    the control block nor a container hold filler.
    """
    if not FIRST_AXC_START <= axc_start <= LAST_AXC_START:
        raise ValueError(f"AXC_START {axc_start} out of range")
    data = [filler & WORD_MASK] * WORDS_PER_BASIC_FRAME
    data[0] = control_block(hyperframe, basic_frame)
    for k, samples in enumerate(containers):
        first = axc_start + CONTAINER_WORDS * k
        data[first:first + CONTAINER_WORDS] = pack_container(samples)
    headers = [CONTROL_HEADER] + [DATA_HEADER] * (WORDS_PER_BASIC_FRAME - 1)
    return list(zip(headers, data))


# Framer

def frame_lane(lane, first_index, basic_frames, lane_offset=0, axc_start=DEFAULT_AXC_START,
               source=stimulus.samples, filler=0):
    """Lane words of a radio that samples the air from first_index on.

    The radio frames air index i at position (i + LANE_OFFSET) mod 1,228,800.
    The stream starts at the basic frame boundary at or before first_index.
    Returns the (header, data) list and the air index of the first sample.
    """
    start = grid.wrap(first_index - (first_index + lane_offset) % SAMPLES_PER_BASIC_FRAME)
    words = []
    for n in range(basic_frames):
        base = start + SAMPLES_PER_BASIC_FRAME * n
        hyperframe, basic_frame, _ = split_position((base + lane_offset) % grid.SAMPLES_PER_FRAME)
        indices = [grid.wrap(base + j) for j in range(SAMPLES_PER_BASIC_FRAME)]
        containers = []
        for k in range(CONTAINERS):
            real, imag = source(CONTAINERS * lane + k, indices)
            containers.append([stimulus.pack(int(r), int(q)) for r, q in zip(real, imag)])
        words.extend(basic_frame_words(hyperframe, basic_frame, containers, axc_start, filler))
    return words, start


# Samples by the block's air index

def framed_source(radio_offset, lane_offset, source=stimulus.samples):
    """Sample source, by the block's air index, of a radio that frames at radio_offset.

    The radio puts air index i at position i + radio_offset, and the block takes
    that position back with LANE_OFFSET = lane_offset, so the block's index w
    holds the radio's sample of index w + lane_offset - radio_offset. The result
    takes (carrier, indices) as source does, for ofdm.symbol_packet.
    """
    shift = lane_offset - radio_offset

    def shifted(carrier, indices):
        return source(carrier, [grid.wrap(int(i) + shift) for i in indices])

    return shifted


# Deframer

@dataclass
class Entry:
    """One elastic buffer entry: up to three samples of one container word."""
    first: bool
    position: int
    container: int
    samples: list = field(default_factory=list)


class LaneDeframer:
    """Lock, control block check and AxC demapping of one lane.

    A control block is any valid word with header 2'b10 whose HFN is below 150.
    The word that drops the lock is not itself taken for the next lock.
    """

    def __init__(self, axc_start=DEFAULT_AXC_START):
        if not FIRST_AXC_START <= axc_start <= LAST_AXC_START:
            raise ValueError(f"AXC_START {axc_start} out of range")
        self.axc_start = axc_start
        self.locked = False
        self.lock_losses = 0
        self.word = 0
        self.hyperframe = 0
        self.basic_frame = 0
        self.first_pending = False
        self.container_vector = 0

    def _lock_word(self, header, data):
        hyperframe = (data >> 48) & 0xFF
        if header != CONTROL_HEADER or hyperframe >= HYPERFRAMES_PER_FRAME:
            return
        self.locked = True
        self.first_pending = True
        self.hyperframe = hyperframe
        self.basic_frame = (data >> 40) & 0xFF
        self.word = 1

    def _drop(self):
        self.locked = False
        self.lock_losses += 1

    def push(self, header, data, valid=True):
        """Take one lane word, return the entry it completes or None."""
        if not valid:
            return None
        if not self.locked:
            self._lock_word(header, data)
            return None

        if self.word == 0:
            expected = next_basic_frame(self.hyperframe, self.basic_frame)
            named = ((data >> 48) & 0xFF, (data >> 40) & 0xFF)
            if header != CONTROL_HEADER or named != expected:
                self._drop()
                return None
            self.hyperframe, self.basic_frame = expected
            self.word = 1
            return None

        if header != DATA_HEADER:
            self._drop()
            return None

        entry = None
        offset = self.word - self.axc_start
        if 0 <= offset < CONTAINERS * CONTAINER_WORDS:
            container, container_word = divmod(offset, CONTAINER_WORDS)
            if container_word == 0:
                self.container_vector = 0
            self.container_vector = (self.container_vector << 64) | (data & WORD_MASK)
            bits = 64 * (container_word + 1)
            numbers = samples_completed(container_word)
            samples = [(self.container_vector >> (bits - SAMPLE_BITS * (j + 1))) & SAMPLE_MASK for j in numbers]
            entry = Entry(self.first_pending,
                          position(self.hyperframe, self.basic_frame, numbers[0]),
                          container, samples)
            self.first_pending = False

        self.word = (self.word + 1) % WORDS_PER_BASIC_FRAME
        return entry


class LaneAirIndex:
    """Frame number of one lane and the air index of each entry's first sample."""

    def __init__(self, lane_offset=0):
        self.lane_offset = lane_offset
        self.frame = None
        self.last_basic_frame = None

    def write_offset(self, lane_offset):
        """A LANE_OFFSET write makes the lane choose its frame again."""
        self.lane_offset = lane_offset
        self.frame = None

    def entry_index(self, entry, timing_frame=None, timing_position=None):
        """Air index of the entry's first sample, or None before the frame is chosen.

        timing_frame and timing_position are the timing unit's frame and
        position when the entry is taken, None while the unit is not valid.
        """
        # The four containers of a basic frame restart at the same position, so the
        # wrap is taken from the basic frame and not from the sample position.
        basic_frame = entry.position // SAMPLES_PER_BASIC_FRAME
        if entry.first:
            self.frame = None
        if self.frame is None:
            if timing_frame is None:
                return None
            self.frame = grid.choose_frame(entry.position, self.lane_offset, timing_frame, timing_position)
        elif basic_frame < self.last_basic_frame:
            self.frame = (self.frame + 1) % grid.FRAME_NUMBERS
        self.last_basic_frame = basic_frame
        return grid.air_index(self.frame, entry.position, self.lane_offset)
