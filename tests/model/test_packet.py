"""Block floating point rule and eCPRI packet layout."""

import unittest

import numpy as np

from model import packet


def random_bins(seed, scale=32768):
    rng = np.random.default_rng(seed)
    real = rng.integers(-scale, scale, 792)
    imag = rng.integers(-scale, scale, 792)
    return real, imag


class BlockFloatingPointTest(unittest.TestCase):

    def prb_cases(self):
        rng = np.random.default_rng(3)
        cases = [[0] * 24, [-32768] * 24, [32767] * 24, [255] * 24, [-256] * 24, [256] + [0] * 23,
                 [-257] + [0] * 23, [0] * 23 + [511], [0] * 23 + [512], [-1] * 24]
        for e in range(8):
            for _ in range(40):
                limit = 256 << e
                cases.append([int(v) for v in rng.integers(-limit, limit, 24)])
        return cases

    def test_mantissas_in_range_and_exponent_minimal(self):
        for values in self.prb_cases():
            e, mantissas = packet.compress_prb(values[0::2], values[1::2])
            self.assertTrue(0 <= e <= 7)
            self.assertEqual(mantissas, [v >> e for v in values])
            self.assertTrue(all(-256 <= m <= 255 for m in mantissas), values)
            if e > 0:
                self.assertFalse(all(-256 <= v >> (e - 1) <= 255 for v in values), values)

    def test_known_exponents(self):
        self.assertEqual(packet.bfp_exponent([255, -256]), 0)
        self.assertEqual(packet.bfp_exponent([256]), 1)
        self.assertEqual(packet.bfp_exponent([-257]), 1)
        self.assertEqual(packet.bfp_exponent([-512]), 1)
        self.assertEqual(packet.bfp_exponent([-513]), 2)
        self.assertEqual(packet.bfp_exponent([32767]), 7)
        self.assertEqual(packet.bfp_exponent([-32768]), 7)

    def test_prb_bytes_round_trip(self):
        for values in self.prb_cases():
            e, mantissas = packet.compress_prb(values[0::2], values[1::2])
            data = packet.pack_prb(e, mantissas)
            self.assertEqual(len(data), 28)
            self.assertEqual(data[0], e)
            self.assertEqual(packet.unpack_prb(data), (e, mantissas))

    def test_prb_bit_order(self):
        data = packet.pack_prb(3, [-256] + [0] * 22 + [1])
        self.assertEqual(data[:3], bytes([0x03, 0x80, 0x00]))
        self.assertEqual(data[-2:], bytes([0x00, 0x01]))
        data = packet.pack_prb(0, [0, 255] + [0] * 22)
        self.assertEqual(data[1:4], bytes([0x00, 0x3F, 0xC0]))


class PacketTest(unittest.TestCase):

    def setUp(self):
        self.real, self.imag = random_bins(11)
        self.data = packet.ecpri_packet(self.real, self.imag, frame_id=0xA5, subframe_id=9, slot_id=7,
                                        symbol_id=13, eaxc_id=0x1234, sequence=200)

    def test_length_and_beats(self):
        self.assertEqual(len(self.data), 1880)
        beats = packet.beats(self.data)
        self.assertEqual(len(beats), 118)
        self.assertTrue(all(keep == 0xFFFF and not last for _, keep, last in beats[:-1]))
        self.assertEqual(beats[-1][1:], (0x00FF, True))
        self.assertEqual(beats[0][0] & 0xFF, self.data[0])
        self.assertEqual(beats[0][0] >> 120, self.data[15])
        self.assertEqual(beats[-1][0] >> 56, self.data[1879])

    def test_header_bytes(self):
        expected = bytes.fromhex(
            "020000000001" "020000000002" "aefe" "10" "00" "0746" "1234" "c8" "80" "10" "a5"
            "91" "cd" "0000" "00" "42" "91" "00")
        self.assertEqual(self.data[:32], expected)

    def test_decoded_fields(self):
        fields = packet.decode(self.data)
        self.assertEqual(fields.payload_size, len(self.data) - 18)
        self.assertEqual((fields.frame_id, fields.subframe_id, fields.slot_id, fields.symbol_id), (0xA5, 9, 7, 13))
        self.assertEqual((fields.eaxc_id, fields.sequence), (0x1234, 200))
        self.assertEqual((fields.start_prb, fields.prbs, fields.compression_header), (0, 66, 0x91))

    def test_payload_holds_subcarriers_in_order(self):
        fields = packet.decode(self.data)
        self.assertEqual(len(fields.exponents), 66)
        for prb in range(66):
            e = fields.exponents[prb]
            for n in range(12):
                sc = 12 * prb + n
                for value, mantissa in ((self.real[sc], fields.mantissas[prb][2 * n]),
                                        (self.imag[sc], fields.mantissas[prb][2 * n + 1])):
                    self.assertEqual(mantissa, int(value) >> e)
                    self.assertTrue(0 <= int(value) - (mantissa << e) < (1 << e) or e == 0 and value == mantissa)

    def test_register_settings_reach_header(self):
        settings = packet.Settings(mac_dst_hi=0xA1B2, mac_dst_lo=0xC3D4E5F6, mac_src_hi=0x0102, mac_src_lo=0x03040506)
        data = packet.ecpri_packet(self.real, self.imag, 0, 0, 0, 0, 0, 0, settings)
        self.assertEqual(data[:12], bytes.fromhex("a1b2c3d4e5f6" "010203040506"))

    def test_sequence_wraps_at_256(self):
        data = packet.ecpri_packet(self.real, self.imag, 0, 0, 0, 0, 0, sequence=256)
        self.assertEqual(data[20], 0)


if __name__ == "__main__":
    unittest.main()
