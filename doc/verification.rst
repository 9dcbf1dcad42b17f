Nesosilicate-IWF verification plan
==================================

The block is verified by a self-checking top-level testbench written from the specification, a
second small testbench of the same top for cases that the first reaches only in passing, unit
benches for the larger units, the reference model's own tests and the project's checks of the
layout. The sign-off command runs both top-level benches in Verilator, on the RTL and on the
netlists, and draws mutants from the RTL. Every run also builds in the simulator (four states). One
long run of the first bench, frame_wrap, is not in the sign-off's list and has a make target of its
own (section Long run).

Stimulus and reference
----------------------

The testbench builds each lane's CPRI option 10 stream itself from the specification's test
stimulus: the sample function gives ``{I, Q}`` of a carrier at an air index, the radio frames it at
``P = (i + LANE_OFFSET) mod 1,228,800``, and a basic frame leaves the radio once its 32 samples are
taken and reaches the block after the lane's arrival delay. Each lane's recovered clock has its own
ppm offset. Its edges are placed from an exact running sum, so the mean period keeps the offset at
1 ps resolution. Words 1 to 5 of each basic frame and the words outside the four containers carry
random data. The timing unit's pulse marks the start of frame 0 at 3.6 us, on a ``core_clk`` edge,
with ``tu_frame_number`` 0 and held there. The streams start at air index -384, so every lane locks
while it still delivers frame 1023, and the late ones still do when symbol 0 is written. In the
offsets run the pulse names frame 9 instead. The streams stay those of frame 0, so only ``frameId``
changes in the packets. In the frame_end run the fibres are 10 to 12.5 us long and the streams
start at air index -2,048, so the last symbol of frame 1023 reaches the block only after the pulse.
In the frame_wrap run the first pulse names frame 1023 at 3.6 us, and the pulse for frame 0 follows
10,625,000 core cycles later. Its streams also start at air index -2,048, with the alignment run's
delays.

The expected packets of symbols 0 to 7 of frame 0, all sixteen carriers, come from the reference
model (``make cases``), so no run goes past symbol 7. The same command writes the packets of the
last symbol of frame 1023 (subframe 9, slot 7, symbol 13), which the monitor expects before symbol
0 and holds as never sent in every other run. The monitor on ``m_axis`` finds each packet's
slot from its eAxC ID, frame, subframe, slot and symbol fields, and compares every byte against the
reference. The MAC addresses and the eAxC ID are taken from the registers as the run wrote them,
and the sequence number is masked and checked instead per carrier, +1 a packet and 0 after a core
reset. It also checks ``tkeep``, ``tlast``, the length, unknown bits, duplicates, the carrier order
within a symbol, and that ``tvalid``, ``tdata``, ``tkeep`` and ``tlast`` hold while ``tready`` is
low. Every run states for each carrier-symbol whether its packet must come, must not come (its
window holds lost or stale samples) or may come, and waits until all that must come has come.

In every cycle of every run ``dl_out`` must equal ``dl_in`` of two core cycles before, resets
included, with ``dl_in`` random in every cycle. ``m_axis_tvalid`` must fall within 10 ps of
``core_rst_n`` and stay low in reset, and the AXI4-Lite readies likewise with ``cfg_rst_n``. After
reset no handshake output and no ``irq`` may be unknown. Each run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the first error.

Inputs on a clock are driven from ``always`` blocks with nonblocking assignments. The AXI4-Lite
master drives 0.2 core cycles after a ``cfg_clk`` edge and samples 1.6 core cycles after it, away
from every ``core_clk`` edge, because Verilator runs nonblocking assignments of an ``initial``
block as blocking ones and resumes a process after the edge's updates.

Runs of the top-level testbench
-------------------------------

Every run starts with all resets asserted for 30 ns and toggles every clock at its period.

================ =============================================================== ==================
run              drives and checks                                               covers
================ =============================================================== ==================
workload         16 carriers, lanes 0, 0.9, 1.7 and 2.5 us late, symbols 0 to 2  throughput,
                 bit for bit; prints the carriers, the FFT cycles per symbol     latency, R1, R3
                 and the worst latency from the aligned end to the last beat;
                 every counter but ``PACKET_COUNT`` (48) zero
alignment        arrival delays across 2.5 us, clocks at +20, -20, +13 and -7    alignment proof,
                 ppm, ``LANE_OFFSET`` 0, symbols 0 to 2: every carrier's packet, R1, R5, second
                 identical timestamps, bit match; ``SLIP_COUNT``,                review case 1
                 ``DROP_COUNT``, ``LAG_COUNT`` and ``LOCK_COUNT`` zero,
                 ``STATUS`` with every lane locked and every carrier tracked
frame_end        the alignment run's skew and clock offsets, with fibres of      R5, the air index
                 12.5, 10, 11.6 and 10.8 us: the last symbol of frame 1023       wrap
                 arrives after the pulse for frame 0, every lane takes frame
                 T - 1 = 1023 at its first entry, and all sixteen carriers send
                 that symbol (``frameId`` 255, subframe 9, slot 7, symbol 13)
                 and symbols 0 and 1 of frame 0 with identical timestamps, bit
                 for bit; counters as in alignment, ``PACKET_COUNT`` 48
frame_wrap       the alignment run's skew and clock offsets, the first pulse     R5, the air index
                 naming frame 1023 and the pulse for frame 0 a frame later:      wrap after a first
                 every lane takes frame T = 1023 at its first entry              pulse at 1023
                 (``STATUS`` shows every frame chosen before the pulse for
                 frame 0), and all sixteen carriers send the last symbol of
                 frame 1023 and symbols 0 and 1 of frame 0 with identical
                 timestamps, bit for bit; counters as in frame_end. Long run,
                 not in sign-off
offsets          ``LANE_OFFSET`` -1,200 and -3,000 (positions wrap inside        second review
                 symbols 1 and 2), +150 on the latest lane (wraps after the      cases 2 and 5
                 pulse), -614,400 (chooses frame T - 1); the pulse names frame
                 9, and every packet carries ``frameId`` 9; bit match
reset_rx         each ``rx_rst_nL`` alone for 40 ns while the lane delivers the  R12, R13, second
                 middle of symbol 1 (lanes 0, 1) or 2 (lanes 2, 3): that symbol  review case 2
                 has no packet of the lane's carriers, the ones before and after
                 do, other lanes are untouched; ``LOCK_COUNT`` 4, ``LAG_COUNT``
                 0, lock-loss bit in ``IRQ_STATUS``
reset_core       ``core_rst_n`` 0.3 ns after the edge at beat 60 of symbol 1's    R13, R15, R16
                 seventh packet, held 24 cycles: ``tvalid`` falls at once,
                 ``dl_out`` continues, every carrier sends again from the first
                 symbol after the release, whole, bit for bit, sequence from 0;
                 ``PACKET_COUNT`` counts from the release, ``CARRIER_ENABLE``
                 kept
reset_cfg        ``cfg_rst_n`` while a write waits for its response and a packet R13, second
                 of symbol 1 is at beat 30: the readies fall at once, symbol 1   review case 6
                 goes out whole and nothing after it; a write and a read
                 presented in the first cycle after the release are held at
                 edges 1 to 4 and then accepted, the read returning the default;
                 defaults back, timing unit no longer valid, ``irq`` low
backpressure     symbol 0 under random ``tready``-low runs of 1 to 1,200 cycles, R4
                 each followed by a longer high run; symbol 1 with one low run
                 of 1,700 cycles; ``DROP_COUNT`` 0; then 6,000 cycles low from
                 symbol 2's first beat: the dropped carrier-symbols equal
                 ``DROP_COUNT``, no packet cut or corrupted, symbol 3 whole
join             carrier 5 enabled in the middle of symbol 1 (no packet for      R12
                 symbols 0 and 1), a bad control block on lane 2 and a write of
                 ``LANE_OFFSET3`` in the middle of symbol 2, then a data word
                 with header ``2'b00`` on lane 2 after its relock (no packet of
                 those lanes for symbol 2): all rejoin at the next symbol;
                 ``LOCK_COUNT`` 2
lane_settings    ``AXC_START`` 21 and 36 from the start; lane 2 disabled in      R7
                 symbol 1, moved to 30 with its stream, enabled again, back from
                 symbol 2; MAC addresses and every eAxC ID away from their
                 defaults
stopped_lane     ``rx_clk3`` stops in symbol 1: carriers 0 to 11 send every      second review
                 symbol, carriers 12 to 15 nothing after symbol 0; ``LAG_COUNT`` case 3
                 4, lag bit and ``irq`` set, 12 carriers tracked in ``STATUS``;
                 then every lane clock stops and each ``rx_rst_nL`` is asserted
                 in turn and held: ``STATUS`` shows that lane without lock,
                 frame or tracked carrier, and the lanes not yet reset as
                 before; released with the clocks still stopped, no lane shows
                 a lock
registers        every register's default and access type, unlisted addresses    interface
                 (read 0, writes reach nothing), byte strobes, address and data
                 apart in either order, a write and a read of one register in
                 one cycle, ``STATUS`` before and after the frame pulse, a lock
                 loss setting ``IRQ_STATUS``, W1C with and without strobes, and
                 ``irq``; a write of 1 to the lock-loss bit whose response is
                 held 1 us while a lock loss arrives leaves the bit set; read
                 data held by ``rready`` low for 20 cycles keeps its value
                 while a second read waits, and both are answered in order
================ =============================================================== ==================

The aligned end of a symbol is taken at the ports, as the edge at which the last lane delivers the
word that completes the symbol's last sample. The FFT cycles per symbol are taken from the first
and last packet's final beat of a symbol, plus 256, as the worst of symbols 0 to 2.

Results
-------

Verilator 5.046 builds the bench in about 90 s (``-O1``, 4 jobs) and runs the twelve runs in 14 to
16 s of processor time together. The simulator runs each in about 2 s, compilation included, in four
states. Both were run with the RTL of the last commit, all from the project's root with
``+period_ns=0.941``.

============== =========== =============== ============== ==========
run            simulated   Verilator (cpu) simulator      result
============== =========== =============== ============== ==========
workload       38.6 us     0.9 s           2.0 s          pass
alignment      38.6 us     1.0 s           2.0 s          pass
frame_end      52.2 us     1.6 s           2.0 s          pass
frame_wrap     10,028 us   145 to 204 s    14 to 24 s     pass
offsets        38.6 us     0.8 s           1.8 s          pass
reset_rx       45.8 us     1.0 s           2.2 s          pass
reset_core     45.8 us     1.0 s           2.0 s          pass
reset_cfg      36.6 us     0.9 s           1.7 s          pass
backpressure   48.1 us     1.1 s           2.0 s          pass
join           45.6 us     1.3 s           2.8 s          pass
lane_settings  45.6 us     1.0 s           1.5 s          pass
stopped_lane   44.7 us     1.2 s           1.0 s          pass
registers      9.8 us      0.3 s           0.9 s          pass
============== =========== =============== ============== ==========

========================== ========== ==========
figure (workload)          Verilator  simulator
========================== ========== ==========
carriers                   16         16
fft_cycles_per_symbol      4,096      4,096
symbol_latency_cycles      4,637      4,637
========================== ========== ==========

The carriers figure is ``NUM_CARRIERS`` of the design's package, which also sizes the bench's
scoreboard. Packets of one symbol leave exactly 256 cycles apart in both simulators. Verilator 5.046 cuts
``$realtime`` to whole nanoseconds inside a product, which once made the bench's cycle count read
one edge early at about half the edges, so packets seemed 255 to 257 cycles apart and the figure
read 4,097 there. Both benches now take the time into a ``realtime`` variable before scaling it,
and every packet and symbol line of the workload run is the same in the two simulators.

The runs were repeated in Verilator with ``--x-initial unique``, random register starts and seeds
1 to 4 (backpressure 1 to 12), and all passed.

Long run
--------

The frame_wrap run checks the step from frame 1023 to frame 0 when the timing unit's first pulse
names frame 1023. The lanes deliver every sample at its air time, so the end of frame 1023 arrives
almost a whole frame after that pulse, and the timing unit must count 10,625,000 core cycles from it
as it would in hardware. Of the two first pulses that the specification asks for, 1023 gives the
shorter run: after a first pulse naming 1022 the end of frame 1023 comes a frame later, at 20 ms. At
its first entry each lane sees ``d`` of about -32 to -340 samples (its basic frame and fibre delay),
far inside half a frame, so it takes frame T = 1023.

Nothing in the design is forced. The bench skips only the idle part of the stimulus: the streams
start at air index -2,048, about 17 us before the pulse for frame 0, while the clocks run from
reset. The two pulses are 10,625,000 cycles apart, the timing unit's own frame, so the pulse for
frame 0 comes in the cycle in which the unit would step to frame 0 by itself. With the bench's
0.941 ns clock that places the first pulse 1.9 us (230 samples) after the air time of frame 1023,
which the half-frame margin of the frame choice absorbs.

The run simulates 10.03 ms. ``make frame-wrap`` builds the first bench and runs it in Verilator on
one thread (build 95 to 145 s, run 145 to 205 s), then in the simulator (14 to 24 s, build
included), and passes only when both end on ``BENCH PASS``. The target fails when a build or a run
fails, and ``FRAME_WRAP_EXTRA`` adds plusargs such as ``+inject=frame_end``. Note that Verilator
keeps its pace of 50 to 69 us a second through the idle frame, while the simulator covers it ten
times faster. The sign-off command repeats its bench runs for the netlists and the mutants within
40 s for all runs together, so this run is not in its list.

How each check was seen to fail
-------------------------------

``+expected=FILE`` replaces the reference and ``+inject=NAME`` makes one expectation wrong. The
X checks and the early AXI4-Lite responses were shown in the simulator against a stand-in of the
ports that drives unknown or early outputs. The last five checks were shown with mutants of the
sign-off draw in the design. Every case below failed its run with the message named.

======================================= ==================== ==============================================
check                                   run and input        message
======================================= ==================== ==============================================
reference present and well formed       workload, missing    ``... is missing or malformed``
every packet byte                       workload, one byte   ``carrier 4 symbol 1 beat 60 ... byte 970``
                                        flipped in a copy
frame-end packets bit for bit           frame_end,           ``carrier 9 frame-end symbol beat 50 ... byte
                                        frame_end (one       809: got 83, expected a3``
                                        expected bit
                                        flipped)
frame-end packets, first pulse at 1023  frame_wrap,          ``carrier 9 frame-end symbol beat 50 ... byte
                                        frame_end, in both   809: got 83, expected a3``
                                        simulators
sequence number per carrier             workload, sequence   ``sequence number 0, expected 1``
header names a carrier                  workload, eaxc       ``eAxC ID 0000, which no carrier has``
no packet that must not come            workload, never      ``... which must not be sent``
every packet that must come             workload, missing    ``no packet for carrier 0 symbol 3``
no duplicate                            workload, duplicate  ``second packet for carrier 1 symbol 1``
carrier and symbol order                workload, order      ``sent after carrier 0 symbol 1``
``tkeep``, ``tlast`` and length         workload, length and ``beat 116 has tkeep ffff``, ``packet ends
                                        length_long          at beat 117``
hold while ``tready`` is low            backpressure, hold   ``... changed, while m_axis_tready was low``
``DROP_COUNT`` equals the drops         backpressure, drops  ``DROP_COUNT is 6 ... 6 ... not sent``
pass-through delay                      workload, dl         ``dl_out is not dl_in of two cycles before``
``tvalid`` low in core reset            reset_core, tvalid   ``m_axis_tvalid did not fall at once``
readies low in register reset           reset_cfg, ready     ``an AXI4-Lite ready did not fall at once``
no access accepted before edge 5        reset_cfg, release   ``an access was accepted at edge 5 ...``
first accesses complete                 reset_cfg,           ``the first accesses after the register reset
                                        first_access         did not complete``
first read returns the default          reset_cfg, register  ``LAG_LIMIT reads 00000190 ...``
symbol 1 whole, then nothing            reset_cfg, count     ``after the register reset 13 packets ...``
register values and counters            registers, register  ``register 000 reads 49574601, expected ...``
``irq`` level                           registers, irq       ``irq is high with IRQ_ENABLE 0``
``OKAY`` responses                      registers, okay      ``read of 000 answered 00, expected OKAY``
every access completes                  registers,           ``AXI4-Lite access ... not completed``
                                        axi_timeout
response after address and data         workload, stand-in   ``write response for 008 before address and
                                        answering early      data were accepted``
control outputs known after reset       registers, stand-in  ``m_axis_tvalid is unknown``, ``an AXI4-Lite
                                        with unknown outputs handshake output or irq is unknown``
no unknown bits in a beat               workload, stand-in   ``beat 0 has unknown bits``
watchdog                                workload, watchdog   ``watchdog: the scenario did not finish``
``frameId`` of a frame other than 0     offsets, the frame   ``carrier 0 packet for frame 7 ..., outside
                                        division's compare   the reference``
                                        mutated
a clearing write acts before response   registers, a write   ``IRQ_STATUS after a lock loss while a write
                                        applied again while  clearing it held its response``
                                        its response waits
lane reset in the core, clocks stopped  stopped_lane, the    ``STATUS with the lane clocks stopped and
                                        core's copy of lane  lanes 0 to 1 in reset``
                                        1's reset held high
no stale lock after a lane reset        stopped_lane, the    ``STATUS after the lane resets end with the
                                        RTL before the lock  lane clocks stopped: ... reads 0000010f``
                                        was cleared in the
                                        core
data word with header ``2'b00``         join, lane 2 taking  ``LOCK_COUNT: register 10c reads 00000001,
                                        ``2'b00`` as data    expected 00000002``
held read data keeps its value          registers, the read  ``read data 00000190 while answering read 1,
                                        address accepted     expected ID, held by rready low``
                                        while data is held
======================================= ==================== ==============================================

The reset_rx run also failed on the scheduler of an earlier commit, whose join sweep could take a
carrier's join index from before its lane's reset: carrier 6 sent symbol 1 although its lane had
been reset in that symbol, and ``LAG_COUNT`` rose to 5.

Runs of the second testbench
----------------------------

================== ===============================================================================
run                drives and checks
================== ===============================================================================
lane_header        data words with header ``2'b11`` and ``2'b00`` on one lane: each drops that
                   lane's lock only, adds to ``LOCK_COUNT``, raises ``irq``, and the lane locks
                   again at the next control block
axi_stall          held write responses and held read data: transfers stay in order, the second
                   address waits, a write and a read of one register together read the new value
lag_rejoin         ``rx_clk2`` held low for 544 samples: ``LAG_COUNT`` reaches 4 and carriers 8 to
                   11 leave the tracked set, then rejoin within two symbols after the lane relocks
lag_limit_rejoin   the lane stays locked and 544 samples late, and rejoins within two symbols once
                   ``LAG_LIMIT`` is raised to 1,000
lane_core_reset    lane 1's clock locked at three core periods, core edge 13 ps after the lane
                   edge; in symbol 1 a lane reset pulse of 2.5 ns, then 17 ns after its end a core
                   reset pulse of 0.5 ns. Symbol 0 comes whole, symbol 1 not at all, and every
                   packet of symbols 2 and 3 of all sixteen carriers bit-matches the reference
                   model, with no drop, slip or lag
lane_reset_alone   the same lane pulse alone, with the other three lanes carrying traffic: their
                   packets of symbols 0 to 3 all come and bit-match, with unbroken sequence
                   numbers; the reset lane misses symbol 1 only and matches again in symbols 2 and
                   3, and ``LOCK_COUNT`` is 1
lane_reset_issued  the pulse names frame 512 and the streams arrive 1,400 samples late, so the
                   last symbol of frame 511 is the first one sent. ``rx_rst_n1`` falls for 30 core
                   cycles (13 to 53 with ``+reset_cycles``) 400 cycles after the first beat of
                   that symbol and of symbol 1, and 900 cycles after that of symbol 3, each 40 to
                   50 cycles before the turn of carrier 4 or 6. After each symbol all four packets
                   of lane 1's carriers must have come, bit for bit, with ``DROP_COUNT`` 0 and
                   ``IRQ_STATUS`` bit 1 clear. Lane 1 misses symbols 0, 2 and 4 of frame 512,
                   which start before it locks again, and every other carrier-symbol up to symbol
                   5 comes; ``LOCK_COUNT`` is 3, with no slip or lag
offset_back_issued about 40 samples (``+move_after``) after every lane has sent the last sample of
                   symbol 1, ``LANE_OFFSET3`` is written from 0 to 160 with the radio's framing
                   kept, so lane 3's air index moves 160 samples back while its carriers of symbol
                   1 wait for their turn. Their four packets of symbol 1 must bit-match the
                   reference model, with ``DROP_COUNT`` 0 and ``IRQ_STATUS`` bit 1 clear after the
                   symbol. Lane 3's packets of symbols 3 and 4 must come and match the moved-lane
                   reference, those of symbol 2 may come and must then match it, and every other
                   carrier-symbol of symbols 0 to 4 comes and matches; every counter but
                   ``PACKET_COUNT`` is 0 at the end, and ``LANE_OFFSET3`` reads 160
relock_back_issued the same move without a write: at the same point lane 3 gets a data word with
                   header ``2'b00`` and loses lock, and from its next basic frame its radio frames
                   every sample 160 positions earlier. The lane locks again on that frame's
                   control block with ``LANE_OFFSET3`` still 0. Checks as in offset_back_issued,
                   with ``LOCK_COUNT`` 1
================== ===============================================================================

In the two reset runs the lane sends its samples inverted for the two basic frames before its
reset. Samples are a function of their air index, so an entry left in the buffer at the flush would
otherwise look right in a packet. The packet monitor compares each packet byte for byte with the
model's packet for its carrier and symbol (sequence byte aside), and checks order, duplicates,
sequence numbers, ``tkeep`` and ``tlast``. Plusargs set the lane, clock ratio, edge offset, pulse
lengths and gap (``+reset_ratio``, ``+edge_skew_ps``, ``+reset_gap_ps`` and others).

The moved-lane reference (``tests/cases/packets/moved_lane3.hex``, written by ``make cases``) holds
the packets of carriers 12 to 15 for symbols 0 to 7 when lane 3's air index lies 160 samples
behind its radio's, so each window holds the samples 160 later in air time. Every packet is
compared byte for byte with one of the two references, so a packet whose window mixes samples of
the two framings fails. Note that a change to any sample of a window changes every PRB, so such a
packet differs from beat 2 on. In lane_reset_issued a reset in frame 511 has every index of the
symbol below ``M/2`` and one in frame 512 has them above it, and each reset falls before the
lane's carriers can write again, whatever the phase of the lane's basic frames. Lane 0's carriers
have their turns before the first beat of the symbol, so ``+reset_lane`` takes lanes 1 to 3, and
``+pulse_frame`` a multiple of 256.

The three runs of lane events in an issued symbol fail on the frozen RTL and on the RTL with the
elastic buffer's patch alone, in Verilator and in the simulator (run ``30-issued-window-faults``).
In lane_reset_issued lane 1's packets of the last symbol of frame 511 come, but carriers 4 to 7 of
symbol 1 and carriers 6 and 7 of symbol 3 are dropped and counted (``DROP_COUNT`` 4, then 6, drop
bit set). In offset_back_issued and relock_back_issued the four packets of lane 3's carriers for
symbol 1 differ from the reference, while lane 3's later packets match the moved-lane reference
and ``DROP_COUNT`` stays 0. On release 1.2's RTL, with the issued-window patch, all three pass, as
do the other six runs (run ``31-issued-window-eco``).

Both reset runs pass on the frozen RTL and on release 1.2's, in Verilator and in the simulator.
``lane_core_reset`` did not reproduce the stale read of the earlier top run in about 1,500 draws of
phase, edge offset, gap, pulse lengths and lane on the frozen RTL, with a probe inside the buffer
that was seen to flag stale reads on ``ebuf_tb +kinds=01000``. In RTL simulation the top's
synchronizers are plain flop pairs, so the zeroed write pointer and the flush request always cross
in the same read cycle, and the fault needs the request to resolve a cycle late, which only the unit
bench's synchronizer model gives. The run is kept as the top-level case of the fault. Note that a
single stale entry carries its own old frame position and would fall in symbol 1, which is never
sent, so no port-level check could see it. Draws at lane-to-core ratios of 1.5 and 2 run the lane
faster than its 368.64 MHz and slip, as they must.

Each check of the second testbench has a name, and ``+inject=NAME`` makes its expectation wrong;
every one was seen to fail the run that way. The reset runs also fail with
``+inject=inverted_after_flush`` (the inverted samples run on into symbol 2: ``carrier 4 symbol 2
differs from the reference from beat 2 on``) and ``+inject=other_lane_error`` (a bad header on
lane 2 in symbol 2: ``no packet for carrier 8 symbol 2``), and with a missing or malformed
``+expected=``, ``+frame_end=`` or ``+moved=`` file. The moved-lane reference with one bit flipped
fails offset_back_issued and relock_back_issued with ``carrier 13 symbol 3 differs from the moved
lane's reference from beat 60 on``. The checks of the three runs of lane events in an issued
symbol were seen to fail by ``+inject`` on copies of the RTL on which each run passes.

Unit benches
------------

============================ ================================================================
bench                        checks
============================ ================================================================
``tb/unit/fft_tb.sv``        FFT and reorder against the model bit for bit, back to back and
                             with gaps, under random and long stalls of the common enable
``tb/unit/lane_tb.sv``       every ring word of two lanes against the stimulus, frame choice,
                             the 1023 to 0 wrap, lock loss, slips, rx and core resets, indices
                             kept through lane events, no rejoin with an issued window
``tb/unit/timing_tb.sv``     the timing unit's position against an exact count for 10.6 M
                             cycles, a missing pulse, a pulse right after reset
``tb/unit/scheduler_tb.sv``  join, lag, frame wrap and the drop rule with the real ring read,
                             the carriers waiting for their turn
``tb/unit/ring_read_tb.sv``  the FFT input order, stalls at random phases, stale epoch tags,
                             the carriers whose windows are being read
``tb/unit/packet_tb.sv``     every packet byte, stale records, random ``tready`` stalls
``tb/unit/cfg_tb.sv``        the register file and the AXI4-Lite handshakes, resets
``tb/unit/ebuf_tb.sv``       one elastic buffer at five clock ratios and several phases, resets
                             through the top's reset synchronizers and of one side alone, with
                             synchronizers that resolve late: order, stale entries, losses
                             against reported slips, held read data
============================ ================================================================

Each unit bench was seen to fail on a corrupted expectation (``+corrupt`` or a flipped vector).

``make unit`` runs every line of ``tb/unit/runs.txt`` in Verilator and in the simulator, and each
run must end on ``BENCH PASS``. For release 1.2 the runs take the patched copy of the RTL. All
thirteen runs pass in both, in about 3 minutes (run ``28-ebuf-handshake``); on the frozen RTL the two
lone-reset runs of the elastic buffer fail and the other eleven pass (run ``27-ebuf-lone-resets``).

The ring read bench failed for a long time on the frozen RTL, with every window that it read taken
as stale (22 of 22). The fault was in the bench: the ring bank gained its reset input after the
bench was written, and its write port is not ready while that input is low. The bench left the
input open, so Verilator tied it to 0 and the simulator left it floating, no fill or background
write reached a ring, and every word read back as zero (Verilator) or unknown (the simulator). The
epoch tags that the bench writes, (w >> 8) mod 65,536, and the window index that it issues already
followed the specification. The bench now drives the banks from its own reset, as the top level
drives them from the core reset; it passes with the three stale windows it plants, and fails with
``+corrupt`` in both simulators (19 errors).

Elastic buffer flush handshake
------------------------------

The buffer's synchronizers are instances of the two-flop wrapper, and the RTL has no parameter for
their latency. The unit bench therefore replaces the wrapper with a model
(``tb/unit/sync_bit_window.sv``). A bit that changed less than a window (200 to 400 ps) before the
capturing edge is taken at random as its old or its new value, independently of the other bits,
so a flush request can arrive one cycle after the pointer that changed with it. The model can also
make one named synchronizer 2 to 12 cycles longer. With no window and no extra cycles it is the
wrapper's own pair of flops (``+no_window +no_longer``).

Each run covers eleven clock cases: read-to-write clock ratios of 1.5, 2, 2.88 (the design's), 3
and 4, with the first read edge 0 to 0.97 of a read period after a write edge. At the exact ratios
that edge offset holds for the whole case, so a case with edges 13 ps apart keeps them there.

============== ==================================================================================
run            resets and what they reach
============== ==================================================================================
top            pulses of 0.2 to 12 ns on the lane's or the core's reset input, through the top's
               reset synchronizers, alone or two at least 30 ns apart, under random traffic and
               fills that cause slips
slip_flush     the write side alone, with both pointers at a multiple of 16 and no write in
               flight, after fills that may leave the slip toggle set: the slip output must stay
               low whichever of the cleared toggle and the flush request resolves first
read_rereset   the read side alone, then again for one cycle after the first entry is read behind
               its flush, with the handshake synchronizer into the read side 2 to 12 cycles
               longer: the write side's acknowledge of the first flush is still high, but its
               pointer has moved
write_rereset  the write side alone, then again once the reader holds its eighth entry, with the
               handshake synchronizer into the write side 2 to 12 cycles longer: the read side's
               acknowledge is still high, and its pointer stands at 8, which reads as full
               against a write pointer back at zero
top, kinds     ``+kinds=01000``: resets of one side alone for 1 to 4 cycles; ``+kinds=10000``:
01000, 10000   two such resets, of one side or of each, 0 to 40 read cycles apart. Neither is a
               reset that the top applies on its own, but both are reached at the top when lane
               and core resets meet, and the buffer's header promises both
============== ==================================================================================

On the frozen RTL, three guards of the handshake survived as hand mutants before this bench: the write side leaving
its flush without ``read_gray_sync == 0`` (write guard), the read side leaving its flush without
``write_gray_sync == 0`` (read guard), and the slip output taken straight from the synchronizer
instead of one cycle later (slip delay). Each was applied by hand to a copy of ``lane_ebuf.sv``
outside ``rtl/``, and each is caught in both simulators by its run:

============== ============== ==================================================================
mutant         plain latency  with the synchronizer model
============== ============== ==================================================================
write guard    all runs pass  write_rereset fails, case 3: ``slip while the buffer could not be
                              full``
read guard     all runs pass  read_rereset fails, case 2: ``entry 10482 read after entry 10482``
slip delay     all runs pass  slip_flush fails, case 1: ``slip while the buffer could not be
                              full``
frozen RTL     all runs pass  all four runs pass (seeds 1 to 4 in Verilator, seed 1 in the
                              simulator)
============== ============== ==================================================================

With ``+corrupt`` the top run fails with ``entry 565 read after entry 564``.

Release 1.2's handshake was tried the same way, with hand mutants of a copy of the patched
``lane_ebuf.sv`` outside the project, each run in Verilator through the top run, both lone-reset
kinds, slip_flush and both rereset runs with and without the longer synchronizer:

======================================= ==========================================================
mutant                                  result
======================================= ==========================================================
write pointer zeroed in the reset's     ``+kinds=01000`` fails, case 1, with
own cycle (the frozen RTL's way)        ``entry 8736 read after entry 8743``, and ``+kinds=10000``
                                        fails too
read request raised without waiting     ``+kinds=10000`` fails, case 0, with
for the write acknowledge to fall       ``entry 218 read after entry 225``
slip taken straight from the            slip_flush and both lone-reset kinds fail, with
synchronizer                            ``slip while the buffer could not be full``
write request raised without waiting    every run passes
for the read acknowledge to fall
write or read flush ended without the   every run passes
other pointer seen at zero
write or read flush ended on the        every run passes
acknowledge as it arrives, not one
cycle later
======================================= ==========================================================

The surviving ones are guards that other parts of the handshake already imply as long as two
synchronizers of one clock differ by one cycle at most, which is what the model allows and what two
plain flop pairs give. A flush ends one cycle after the acknowledge, so the other pointer is already
seen at zero then, and one cycle late, the acknowledge still follows the other pointer's zeroing.
On the write side, the read side zeroes its pointer on the write side's own flush request, so an
old acknowledge cannot leave the pointers apart. They stay in the RTL as a margin against a
synchronizer that resolves later than that, which no bench here can show, and they are listed
among the weaknesses in the README.

What is not covered
-------------------

* A first pulse naming frame 1023 is simulated only by the frame_wrap run, which sign-off does not
  run, so neither the mutants nor the netlist runs meet it. No run has a first pulse naming frame
  1022. The timing unit's own step from 1023 to 0 without a pulse is covered by its unit bench. The
  specification's statement (section Frame number) that no symbol before the first pulse is ever
  sent holds only for samples that arrive before that pulse.
* Metastability at a reset edge cannot be shown in RTL simulation. The reset structure is held
  by the sign-off's crossing check instead.
* The elastic buffer's flush handshake guards are reached only by the elastic buffer unit bench,
  with its synchronizer model. The top-level benches do not need them for the resets that they
  apply, because every reset input reaches both sides of the buffer through the reset
  synchronizers, the read side first. A mutant of these guards in the sign-off's draw would survive
  there, since sign-off does not run the unit benches. Five of release 1.2's guards are implied by
  the others under the model and survive as hand mutants (Elastic buffer flush handshake above).
* The frozen RTL's two lone-reset faults of the elastic buffer (run ``27-ebuf-lone-resets``) are
  fixed in release 1.2, whose RTL passes ``ebuf_tb +kinds=01000`` and ``+kinds=10000`` in both
  simulators. The top-level sequence that showed one of them once (a lane reset pulse of 2.5 ns
  and, 17 ns later, a core reset pulse of 0.5 ns, at a clock ratio of 3 with edges 13 ps apart) is a
  directed run of the second bench (``lane_core_reset``). It did not reproduce the stale read on the
  frozen RTL, since the top's plain synchronizers never resolve a request late, so the fault and its
  fix are shown by the unit bench alone.
* ``IRQ_STATUS`` written with 1 in the cycle of a new event of that bit cannot be timed from the
  ports, and the 16-bit counters are never driven to their wrap. No run causes an elastic buffer
  slip, so ``SLIP_COUNT`` and the slip bit are only seen at zero.
* The scan ports are held at 0, and ``test_mode`` is never raised in the testbench.
* After lane 3's air index moves back, the specification's join rule puts its carriers' new join
  index before the start of symbol 2, and release 1.2 sends their symbol 2. offset_back_issued and
  relock_back_issued accept symbol 2 with or without those packets and require them from symbol 3
  on. They do not check when the carriers become tracked again, nor an index that moves back while
  a carrier's window is being read, a lane disabled and enabled again, or a move of another size.
  lane_reset_issued resets lanes 1 to 3 only, and its resets are timed by the release's latency
  from the issue to the first beat (about 440 cycles to carrier 4's turn).
* Mutant survivors and the coverage figures are listed in the pending files with their counts.

Seven mutants of the sign-off draw on the frozen RTL change nothing that a port or register shows
in zero-delay simulation, so no run can catch them. The draw on release 1.2's RTL catches 27 of 30 in all and 19
of 20 in control, and 90% of each by the first bench alone (run ``28-ebuf-handshake``). The
survivors that sign-off names are the rotator clip test, the shuffle write clock, the ring read
group's gate reset and the scheduler's symbol number, all in the table below. The elastic buffer's pointer resets are gone from release 1.2,
whose pointers have no reset.

=================================== ===============================================================
mutant                              why no output changes
=================================== ===============================================================
rotator clip test, one bit forced   The positive clip test of a stage 6 trivial rotator sees a
                                    16-bit value, so it is false with or without the forced bit.
shuffle write clock inverted        Every write pin of the stage 5 register file comes from
                                    registers gated with the same enable, so it holds from one
                                    rising edge to the next, also through a stall. The inverted
                                    clock stores each word half a cycle early at its own address,
                                    and the read in between is two words ahead. Only timing tells
                                    the two edges apart.
ring read group gate reset removed  The group register has no reset, and its word is used only in
                                    the cycle after a capture.
elastic buffer pointer resets       Every reset of one side also resets the other, and the flush
                                    handshake sets both binary pointers to zero before the first
                                    write or read. This covers ``write_binary`` of lanes 2 and 3
                                    and ``read_binary`` of lane 2.
scheduler symbol number             The mutant changes the number only in the first cycle of the
                                    half-subframe search. It is set to zero when the search ends,
                                    and read only when a carrier is issued.
=================================== ===============================================================
