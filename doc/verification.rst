Nesosilicate-IWF verification plan
==================================

The block is verified by a self-checking top-level testbench written from the specification, a
second small testbench of the same top for cases that the first reaches only in passing, unit
benches for the larger units, the reference model's own tests and the project's checks of the
layout. The sign-off command runs both top-level benches in Verilator, on the RTL and on the
netlists, and draws mutants from the RTL. Every run also builds in the simulator (four states).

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
changes in the packets.

The expected packets of symbols 0 to 7 of frame 0, all sixteen carriers, come from the reference
model (``make cases``), so no run goes past symbol 7. The monitor on ``m_axis`` finds each packet's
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
                 frame or tracked carrier, and the lanes not yet reset as before;
                 released with the clocks still stopped, no lane shows a lock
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

Verilator 5.046 builds the bench in about 90 s (``-O1``, 4 jobs) and runs the eleven runs in 10 s of
processor time together. The simulator runs each in about 2 s, compilation included, in four
states. Both were run with the RTL of the last commit, all from the project's root with
``+period_ns=0.941``.

============== =========== =============== ============== ==========
run            simulated   Verilator (cpu) simulator      result
============== =========== =============== ============== ==========
workload       38.6 us     0.9 s           2.0 s          pass
alignment      38.6 us     1.0 s           2.0 s          pass
offsets        38.6 us     0.8 s           1.8 s          pass
reset_rx       45.8 us     1.0 s           2.2 s          pass
reset_core     45.8 us     1.0 s           2.0 s          pass
reset_cfg      36.6 us     0.9 s           1.7 s          pass
backpressure   47.6 us     1.1 s           2.0 s          pass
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

Packets of one symbol leave exactly 256 cycles apart in both simulators. Verilator 5.046 cuts
``$realtime`` to whole nanoseconds inside a product, which once made the bench's cycle count read
one edge early at about half the edges, so packets seemed 255 to 257 cycles apart and the figure
read 4,097 there. Both benches now take the time into a ``realtime`` variable before scaling it,
and every packet and symbol line of the workload run is the same in the two simulators.

The runs were repeated in Verilator with ``--x-initial unique``, random register starts and seeds
1 to 4 (backpressure 1 to 12), and all passed.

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

================ ===============================================================================
run              drives and checks
================ ===============================================================================
lane_header      data words with header ``2'b11`` and ``2'b00`` on one lane: each drops that
                 lane's lock only, adds to ``LOCK_COUNT``, raises ``irq``, and the lane locks
                 again at the next control block
axi_stall        held write responses and held read data: transfers stay in order, the second
                 address waits, a write and a read of one register together read the new value
lag_rejoin       ``rx_clk2`` held low for 544 samples: ``LAG_COUNT`` reaches 4 and carriers 8 to
                 11 leave the tracked set, then rejoin within two symbols after the lane relocks
lag_limit_rejoin the lane stays locked and 544 samples late, and rejoins within two symbols once
                 ``LAG_LIMIT`` is raised to 1,000
================ ===============================================================================

Each check of the second testbench has a name, and ``+inject=NAME`` makes its expectation wrong;
every one was seen to fail the run that way.

Unit benches
------------

============================ ================================================================
bench                        checks
============================ ================================================================
``tb/unit/fft_tb.sv``        FFT and reorder against the model bit for bit, back to back and
                             with gaps, under random and long stalls of the common enable
``tb/unit/lane_tb.sv``       every ring word of two lanes against the stimulus, frame choice,
                             the 1023 to 0 wrap, lock loss, slips, rx and core resets
``tb/unit/timing_tb.sv``     the timing unit's position against an exact count for 10.6 M
                             cycles, a missing pulse, a pulse right after reset
``tb/unit/scheduler_tb.sv``  join, lag, frame wrap and the drop rule with the real ring read
``tb/unit/ring_read_tb.sv``  the FFT input order, stalls at random phases, stale epoch tags
``tb/unit/packet_tb.sv``     every packet byte, stale records, random ``tready`` stalls
``tb/unit/cfg_tb.sv``        the register file and the AXI4-Lite handshakes, resets
============================ ================================================================

Each unit bench was seen to fail on a corrupted expectation (``+corrupt`` or a flipped vector).

What is not covered
-------------------

* No run sends a symbol from before the timing unit's first pulse, so a symbol that ends exactly
  at the 10 ms boundary before the first pulse is never processed. The alignment run covers the
  lanes' indices and frame counts wrapping from frame 1023 to 0 while the first symbol of frame 0
  is written.
* Metastability at a reset edge cannot be shown in RTL simulation. The reset structure is held
  by the sign-off's crossing check instead.
* The elastic buffer's flush handshake guards that matter only when two synchronizers resolve a
  cycle apart are not reached in zero-delay simulation.
* ``IRQ_STATUS`` written with 1 in the cycle of a new event of that bit cannot be timed from the
  ports, and the 16-bit counters are never driven to their wrap. No run causes an elastic buffer
  slip, so ``SLIP_COUNT`` and the slip bit are only seen at zero.
* The scan ports are held at 0, and ``test_mode`` is never raised in the testbench.
* Mutant survivors and the coverage figures are listed in the pending files with their counts.

Seven mutants of the sign-off draw change nothing that a port or register shows in zero-delay
simulation, so no run can catch them:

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
