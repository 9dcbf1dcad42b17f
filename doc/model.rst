Reference model
===============

The reference model is a Python package (``model/``) that computes, bit for bit, what the block
sends for a given input. It follows the specification and shares nothing with the RTL. The
testbench uses it through the expected packets in ``tests/cases/packets/`` and can call it directly
for other symbols, carriers or register settings.

Contents
--------

================= ===================================================================================
module            what it computes
================= ===================================================================================
``stimulus``      the test sample function of carrier ``c`` at air index ``i``, scalar and vector
                  forms, and the 30-bit lane sample ``{I, Q}``
``cpri``          the lane framing: a framer from air indices and ``LANE_OFFSET`` to lane words with
                  control blocks and AxC containers from ``AXC_START``, a deframer with the lock rule
                  that yields elastic buffer entries, the lane's frame number and air index, and
                  the samples by the block's air index of a radio that frames apart from
                  ``LANE_OFFSET``
``grid``          air index arithmetic modulo ``M`` with the signed difference, the frame number
                  choice, and the symbol grid with start, cyclic prefix, FFT window and packet fields
``fft``           the fixed-point 1,024-point FFT and the pipeline's input and output order
``ofdm``          FFT window of a carrier-symbol, its transform, the 792 used bins in subcarrier
                  order, and the finished packet
``packet``        block floating point per PRB, the eCPRI and O-RAN headers, beats with ``tkeep``
                  and ``tlast``, and a decoder used by the tests
``gen_cases``     the expected packet file for the testbench
================= ===================================================================================

The MAC addresses come from their register pairs with bits 15:8 of the ``*_HI`` register sent
first, so the defaults give ``02:00:00:00:00:01`` and ``02:00:00:00:00:02``. Every multi-byte header
field is sent most significant byte first. The eAxC ID defaults to the carrier number, as the
``EAXC_ID`` registers do.

Running
-------

Everything runs from the project root with Python 3.11 and NumPy.

=============================================================== ===================================
command                                                         result
=============================================================== ===================================
``python3 -m unittest discover -s tests/model -p 'test_*.py'``  the model's tests, about 2 s
``python3 -m model.gen_cases`` (``make cases``)                 rewrites ``expected.hex``,
                                                                ``frame_end.hex`` and
                                                                ``moved_lane3.hex`` in
                                                                ``tests/cases/packets/``
=============================================================== ===================================

The generator is deterministic. The tests of the expected packets regenerate them and fail when a
committed file differs, so the files must be rewritten and committed with any change to the model.

Expected packets
----------------

The file holds the 128 packets of frame 0, half subframe 0, symbols 0 to 7 (slot 0), carriers 0 to
15, with the default registers and every lane offset at zero. Packet ``k = 16 symbol + carrier``
takes 118 lines of 32 hex digits, one 128-bit beat a line with packet byte 0 in the two rightmost
digits. The sequence number byte (offset 20) is written as 00, because its value depends on how many
packets the carrier sent before, and the last beat is padded with zeros beyond byte 1,879.
Carriers 0, 4, 8 and 12 use the full 15-bit range, and their transforms saturate at 16 bits in about
one output value per symbol, so the file also covers the FFT's saturation.

Two more files have the same line layout. ``frame_end.hex`` holds the last symbol of frame 1023,
packet ``k`` for carrier ``k``. ``moved_lane3.hex`` holds the packets of carriers 12 to 15 for
symbols 0 to 7 of frame 0 when lane 3's ``LANE_OFFSET`` is 160 above its radio's framing, packet
``k = 4 symbol + carrier - 12``. The lane's air index then lies 160 samples behind the air, so the
block's window of a symbol holds the samples 160 later (index ``w`` holds the sample of
``w + 160``). A radio that frames every sample 160 positions earlier than ``LANE_OFFSET`` gives the
same packets.

Tests
-----

The tests in ``tests/model/`` check the stimulus against the specification's sample function typed
in again, the FFT against NumPy (above 30 dB SQNR for half-scale random input, and within 64 of the
exact value in every bin at quarter scale), the block floating point rule (every mantissa in
``[-256, 255]`` and the exponent minimal), the packet length, beats and header fields, a framer to
deframer round trip across the hyperframe, radio frame and air index wraps with lane offsets and
``AXC_START`` up to 36, the lock rule, the symbol grid (1,120 symbols per frame, 61,440 samples per
half subframe, word-aligned windows), the signed difference across the wrap from frame 1023 to
frame 0, the samples of a lane whose radio frames 160 positions apart from its ``LANE_OFFSET``
(either way round), and a moved-lane window across the wrap. Each test was run once against a
deliberately broken model or input and seen to fail.

What the model leaves out
-------------------------

The model has no notion of clock cycles. It does not model the elastic buffer's depth and slips, the
ring buffers and their epoch tags, the lag limit, the scheduler's issue order and drops, the output
reorder, backpressure, the registers, the resets or the pass-through. The sequence number is an
argument of the packet function and is not counted across packets.

The frame number choice is modelled exactly as the specification gives it. That rule keeps a sample
within half a frame of the timing unit only while ``LANE_OFFSET`` stays within 614,400 samples of
zero, and the tests cover only that range. The deframer takes any valid word with header ``2'b10``
and an HFN below 150 as a control block and checks neither the block type nor bits 39:0, and the
word that drops the lock is not itself taken for the next lock.
