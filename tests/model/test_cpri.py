"""CPRI option 10 lane framing: framer against deframer, lock and words."""

import unittest

from model import cpri, grid, ofdm, stimulus
from model.grid import AIR_INDEX_MODULUS as M, SAMPLES_PER_FRAME as N


def deframe(words, lane, lane_offset, axc_start, timing, valid=None):
    """Samples as {(carrier, air index): lane sample} and the entries seen."""
    deframer = cpri.LaneDeframer(axc_start)
    indexer = cpri.LaneAirIndex(lane_offset)
    received = {}
    entries = []
    for n, (header, data) in enumerate(words):
        entry = deframer.push(header, data, True if valid is None else valid[n])
        if entry is None:
            continue
        entries.append(entry)
        index = indexer.entry_index(entry, *timing)
        for m, word in enumerate(entry.samples):
            key = (4 * lane + entry.container, grid.wrap(index + m))
            if key in received:
                raise AssertionError(f"sample {key} received twice")
            received[key] = word
    return received, entries, deframer


def expected_samples(lane, start, basic_frames):
    expected = {}
    for k in range(4):
        carrier = 4 * lane + k
        for n in range(32 * basic_frames):
            index = grid.wrap(start + n)
            expected[(carrier, index)] = stimulus.pack(*stimulus.sample(carrier, index))
    return expected


class WordTest(unittest.TestCase):

    def test_control_block_fields(self):
        self.assertEqual(cpri.control_block(0, 0), 0x7800_0000_0000_0000)
        self.assertEqual(cpri.control_block(149, 255), 0x1E95_FF00_0000_0000)
        self.assertEqual(cpri.control_block(3, 1), 0x1E03_0100_0000_0000)

    def test_basic_frame_layout(self):
        containers = [[(k << 20) | j for j in range(32)] for k in range(4)]
        for axc_start in (6, 21, 36):
            words = cpri.basic_frame_words(2, 9, containers, axc_start, filler=0x5A5A)
            self.assertEqual(len(words), 96)
            self.assertEqual(words[0], (0b10, cpri.control_block(2, 9)))
            self.assertTrue(all(header == 0b01 for header, _ in words[1:]))
            for k in range(4):
                first = axc_start + 15 * k
                self.assertEqual(cpri.unpack_container([d for _, d in words[first:first + 15]]), containers[k])
            outside = [d for n, (_, d) in enumerate(words[1:], 1) if not axc_start <= n < axc_start + 60]
            self.assertEqual(outside, [0x5A5A] * 35)

    def test_container_bit_order(self):
        samples = [0] * 32
        samples[0] = 0x3FFF_FFFF
        samples[31] = 1
        words = cpri.pack_container(samples)
        self.assertEqual(words[0], 0xFFFF_FFFC << 32)
        self.assertEqual(words[14], 1)
        self.assertEqual(sum(1 for w in words[1:14] if w), 0)

    def test_container_words_complete_two_or_three_samples(self):
        counts = [len(cpri.samples_completed(w)) for w in range(15)]
        self.assertEqual(sum(counts), 32)
        self.assertTrue(all(c in (2, 3) for c in counts))


class RoundTripTest(unittest.TestCase):

    def check_round_trip(self, lane, first_index, basic_frames, lane_offset, axc_start, timing):
        words, start = cpri.frame_lane(lane, first_index, basic_frames, lane_offset, axc_start)
        received, entries, deframer = deframe(words, lane, lane_offset, axc_start, timing)
        expected = expected_samples(lane, start, basic_frames)

        # The lane locks on the first control block, so every sample comes through.
        self.assertEqual(received, expected)
        self.assertTrue(entries[0].first)
        self.assertFalse(any(e.first for e in entries[1:]))
        self.assertTrue(all(1 <= len(e.samples) <= 3 for e in entries))
        self.assertEqual(len(entries), 60 * basic_frames)
        self.assertEqual(deframer.lock_losses, 0)

    def test_default_start_within_frame(self):
        start = 7 * N + 400_000
        self.check_round_trip(0, start, 3, 0, 6, (7, 400_100))

    def test_offset_and_last_container_start(self):
        start = 100 * N + 33
        self.check_round_trip(2, start, 3, -1_000, 36, (100, 0))

    def test_hyperframe_and_frame_wrap(self):
        # Basic frames 254, 255 of HFN 149 and then 0, 1 of HFN 0 of the next radio frame
        offset = 40
        start = 5 * N - 2 * 32 - offset
        words, _ = cpri.frame_lane(1, start, 4, offset, 6)
        named = [((d >> 48) & 0xFF, (d >> 40) & 0xFF) for h, d in words if h == 0b10]
        self.assertEqual(named, [(149, 254), (149, 255), (0, 0), (0, 1)])
        self.assertEqual(words[2 * 96][1] >> 56, 0x78)
        self.check_round_trip(1, start, 4, offset, 6, (4, N - 200))

    def test_air_index_wrap_1023_to_0(self):
        start = M - 3 * 32
        self.check_round_trip(3, start, 6, 0, 6, (1023, N - 50))

    def test_invalid_words_are_skipped(self):
        words, start = cpri.frame_lane(0, 3 * N, 2, 0, 11)
        stretched = []
        valid = []
        for n, word in enumerate(words):
            if n % 7 == 3:
                stretched.append((0b00, 0xDEAD_BEEF))
                valid.append(False)
            stretched.append(word)
            valid.append(True)
        received, _, deframer = deframe(stretched, 0, 0, 11, (3, 0), valid)
        self.assertEqual(received, expected_samples(0, start, 2))
        self.assertEqual(deframer.lock_losses, 0)


class LockTest(unittest.TestCase):

    def test_bad_header_drops_lock_until_next_control_block(self):
        words, start = cpri.frame_lane(0, 2 * N, 4, 0, 6)
        bad_word = 96 + 30
        header, data = words[bad_word]
        words[bad_word] = (0b10, data)
        received, entries, deframer = deframe(words, 0, 0, 6, (2, 0))
        self.assertEqual(deframer.lock_losses, 1)
        self.assertTrue(entries[0].first)
        self.assertEqual(sum(1 for e in entries if e.first), 2)

        # Word 30 lies in container 1. Frame 1 keeps container 0 and the part of
        # container 1 before the bad word, then nothing comes until frame 2.
        expected = expected_samples(0, start, 4)
        for key, word in received.items():
            self.assertEqual(word, expected[key])
        per_frame = {}
        for c, i in received:
            per_frame[(c, (i - start) // 32)] = per_frame.get((c, (i - start) // 32), 0) + 1
        partial = sum(len(cpri.samples_completed(w)) for w in range(30 - 21))
        for c in range(4):
            self.assertEqual(per_frame[(c, 0)], 32)
            self.assertEqual(per_frame.get((c, 1), 0), [32, partial, 0, 0][c])
            self.assertEqual(per_frame[(c, 2)], 32)
            self.assertEqual(per_frame[(c, 3)], 32)

    def test_wrong_basic_frame_number_drops_lock(self):
        words, _ = cpri.frame_lane(0, 2 * N, 3, 0, 6)
        words[96] = (0b10, cpri.control_block(0, 7))
        _, entries, deframer = deframe(words, 0, 0, 6, (2, 0))
        self.assertEqual(deframer.lock_losses, 1)
        self.assertEqual(len(entries), 60 * 2)

    def test_unlocked_lane_waits_for_control_block(self):
        words, start = cpri.frame_lane(0, 9 * N, 2, 0, 6)
        received, entries, _ = deframe(words[50:], 0, 0, 6, (9, 0))
        self.assertEqual(len(entries), 60)
        self.assertEqual(min(i for _, i in received), start + 32)

    def test_frame_waits_for_timing_unit(self):
        words, _ = cpri.frame_lane(0, 9 * N, 1, 0, 6)
        deframer = cpri.LaneDeframer()
        indexer = cpri.LaneAirIndex()
        indices = [indexer.entry_index(e) for e in (deframer.push(h, d) for h, d in words) if e]
        self.assertEqual(indices, [None] * 60)

    def test_offset_write_rechooses_frame(self):
        entry = cpri.Entry(first=True, position=1000, container=0, samples=[0])
        indexer = cpri.LaneAirIndex(0)
        self.assertEqual(indexer.entry_index(entry, 6, 900), 6 * N + 1000)
        # With 700,000 the sample lies in the timing unit's next frame.
        later = cpri.Entry(first=False, position=1032, container=0, samples=[0])
        indexer.write_offset(700_000)
        self.assertEqual(indexer.entry_index(later, 6, 950), grid.wrap(7 * N + 1032 - 700_000))



class FramingTest(unittest.TestCase):

    def check_framing(self, radio_offset, lane_offset):
        # LANE_OFFSET 160 above the radio's framing: the block's index w holds air w + 160.
        lane = 3
        start = 4 * N + 2_000
        words, first = cpri.frame_lane(lane, start, 3, radio_offset)
        received, _, _ = deframe(words, lane, lane_offset, 6, (4, 2_100))
        source = cpri.framed_source(radio_offset, lane_offset)
        self.assertEqual(len(received), 4 * 96)
        self.assertEqual(min(i for _, i in received), grid.wrap(first + radio_offset - lane_offset))
        for (carrier, index), word in received.items():
            real, imag = source(carrier, [index])
            self.assertEqual(word, stimulus.pack(int(real[0]), int(imag[0])), f"carrier {carrier} index {index}")
            self.assertEqual(word, stimulus.pack(*stimulus.sample(carrier, index + 160)))

    def test_offset_written_past_radio(self):
        self.check_framing(0, 160)

    def test_radio_frames_earlier(self):
        self.check_framing(-160, 0)

    def test_matching_framing_is_the_stimulus(self):
        source = cpri.framed_source(-1_200, -1_200)
        indices = [0, 5, M - 1]
        for got, want in zip(source(7, indices), stimulus.samples(7, indices)):
            self.assertEqual(list(got), list(want))

    def test_window_across_the_wrap(self):
        symbol = grid.Symbol(frame=1023, half_subframe=19, symbol=55)
        real, imag = ofdm.fft_window(13, symbol, cpri.framed_source(0, 160))
        indices = [(symbol.window_start + 160 + n) % M for n in range(1024)]
        want_real, want_imag = stimulus.samples(13, indices)
        self.assertEqual(list(real), list(want_real))
        self.assertEqual(list(imag), list(want_imag))
        self.assertEqual(indices[-1], 159)

if __name__ == "__main__":
    unittest.main()
