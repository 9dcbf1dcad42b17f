"""Symbol grid, air index arithmetic and the frame number choice."""

import unittest

from model import grid
from model.grid import AIR_INDEX_MODULUS as M, SAMPLES_PER_FRAME as N


class SymbolGridTest(unittest.TestCase):

    def test_frame_holds_1120_contiguous_symbols(self):
        symbols = list(grid.symbols_of_frame(5))
        self.assertEqual(len(symbols), 1120)
        self.assertEqual(symbols[0].start, 5 * N)
        for earlier, later in zip(symbols, symbols[1:]):
            self.assertEqual(earlier.end, later.start)
        self.assertEqual(symbols[-1].end, 6 * N)

    def test_half_subframe_is_61440_samples(self):
        for h in range(20):
            symbols = [grid.Symbol(3, h, l) for l in range(56)]
            self.assertEqual(sum(s.length for s in symbols), 61_440)
            self.assertEqual(symbols[0].start, 3 * N + 61_440 * h)
            self.assertEqual([s.prefix for s in symbols], [136] + [72] * 55)

    def test_window_start_is_word_aligned(self):
        for symbol in grid.symbols_of_frame(1023):
            self.assertEqual(symbol.window_start % 8, 0)
            self.assertEqual(symbol.window_start + 1024, symbol.start + symbol.length)

    def test_packet_fields(self):
        cases = [
            ((0, 0, 0), (0, 0, 0, 0)),
            ((0, 0, 13), (0, 0, 0, 13)),
            ((0, 0, 14), (0, 0, 1, 0)),
            ((0, 1, 0), (0, 0, 4, 0)),
            ((0, 1, 55), (0, 0, 7, 13)),
            ((300, 2, 0), (44, 1, 0, 0)),
            ((1023, 19, 55), (255, 9, 7, 13)),
        ]
        for (frame, half, l), fields in cases:
            s = grid.Symbol(frame, half, l)
            self.assertEqual((s.frame_id, s.subframe_id, s.slot_id, s.symbol_id), fields, (frame, half, l))

    def test_symbol_containing_inverts_start(self):
        for symbol in grid.symbols_of_frame(1023):
            self.assertEqual(grid.symbol_containing(symbol.start), symbol)
            self.assertEqual(grid.symbol_containing(symbol.start + symbol.length - 1), symbol)

    def test_last_symbol_wraps_to_frame_zero(self):
        last = grid.Symbol(1023, 19, 55)
        self.assertEqual(last.end, 0)
        self.assertEqual(last.next(), grid.Symbol(0, 0, 0))

    def test_first_symbol_at_or_after_join(self):
        s = grid.Symbol(7, 4, 10)
        self.assertEqual(grid.first_symbol_at_or_after(s.start), s)
        self.assertEqual(grid.first_symbol_at_or_after(s.start + 1), s.next())
        self.assertEqual(grid.first_symbol_at_or_after(M - 5), grid.Symbol(0, 0, 0))


class AirIndexTest(unittest.TestCase):

    def test_difference_across_frame_wrap(self):
        last_of_1023 = 1023 * N + N - 1
        first_of_0 = 0
        self.assertEqual(last_of_1023, M - 1)
        self.assertEqual(grid.difference(first_of_0, last_of_1023), 1)
        self.assertEqual(grid.difference(last_of_1023, first_of_0), -1)
        self.assertEqual(grid.difference(100, 1023 * N + 50), N - 50 + 100)
        self.assertTrue(grid.at_or_after(first_of_0, last_of_1023))
        self.assertFalse(grid.at_or_after(last_of_1023, first_of_0))

    def test_difference_range_limits(self):
        self.assertEqual(grid.difference(M // 2, 0), -M // 2)
        self.assertEqual(grid.difference(M // 2 - 1, 0), M // 2 - 1)
        self.assertEqual(grid.difference(0, M // 2), -M // 2)
        self.assertEqual(grid.difference(0, M // 2 + 1), M // 2 - 1)
        for a, b in [(5, 5), (0, M - 1), (M - 1, 0), (123_456_789, 1_000_000_000)]:
            d = grid.difference(a, b)
            self.assertTrue(-M // 2 <= d < M // 2)
            self.assertEqual((b + d) % M, a)

    def test_frame_choice_rule(self):
        half = N // 2
        cases = [
            # position, offset, T, t, F
            (1000, 0, 10, 1000, 10),
            (1000, 0, 10, 1000 + half, 10),
            (1000, 0, 10, 1000 + half + 1, 11),
            (1000 + half, 0, 10, 1000, 9),
            (1000 + half - 1, 0, 10, 1000, 10),
            (N - 10, 0, 0, 20, 1023),
            (10, 0, 1023, N - 20, 0),
            (1040, 40, 3, 1000, 3),
            (5, -10, 3, N - 2, 4),
        ]
        for position, offset, frame, timing_position, expected in cases:
            got = grid.choose_frame(position, offset, frame, timing_position)
            self.assertEqual(got, expected, (position, offset, frame, timing_position))

    def test_chosen_frame_places_sample_near_timing(self):
        # The rule puts the sample within half a frame of the timing unit while
        # LANE_OFFSET stays within half a frame.
        for offset in (-614_400, -307_000, -1, 0, 40, 300_000, 614_400):
            for position in range(0, N, 40_961):
                for timing_position in range(0, N, 98_303):
                    for frame in (0, 1, 1023):
                        chosen = grid.choose_frame(position, offset, frame, timing_position)
                        index = grid.air_index(chosen, position, offset)
                        d = grid.difference(index, frame * N + timing_position)
                        self.assertTrue(-N // 2 <= d < N // 2, (offset, position, timing_position, frame, d))


if __name__ == "__main__":
    unittest.main()
