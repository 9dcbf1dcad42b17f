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
``P = (i + LANE_OFFSET) mod 1,228,800``, and the stream reaches the block after the lane's arrival
delay, on a recovered clock with its own ppm offset. The timing unit's pulse marks the start of
frame 0, and the lanes start a few microseconds before it, so that they lock while still in frame
1023. The expected packets of symbols 0 to 7 of frame 0, all sixteen carriers, come from the
reference model (``make cases``). The monitor on ``m_axis`` finds each packet's slot from its
header, compares every byte, checks the sequence number per carrier separately, and checks
``tkeep``, ``tlast``, the length, duplicates and that data holds while ``tready`` is low. In every
cycle of every run ``dl_out`` must equal ``dl_in`` of two core cycles before, resets included. Each
run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs of the top-level testbench
-------------------------------

================ =============================================================== ==================
run              drives and checks                                               covers
================ =============================================================== ==================
workload         16 carriers, lanes 0 to 2.5 us apart, three symbols; prints     throughput,
                 the carriers, the FFT cycles per symbol and the latency from    latency, R1, R3
                 the aligned end to the last beat
alignment        arrival delays across 2.5 us, clocks up to 20 ppm apart, three  alignment proof,
                 symbols; every carrier's packet of each symbol, equal           R1, R5, second
                 timestamps, bit match, ``SLIP_COUNT`` and ``DROP_COUNT`` zero   review case 1
offsets          nonzero ``LANE_OFFSET``, positive and negative, lanes whose own second review
                 frames wrap inside the run, one lane choosing frame T - 1       cases 2 and 5
reset_rx         each lane reset alone while its window is written; the lane's   R12, R13, second
                 carriers skip that symbol and rejoin at the next                review case 2
reset_core       core reset mid-packet: ``tvalid`` falls at once, ``dl_out``     R15, R16
                 continues, the first packet after the release is whole
reset_cfg        register reset mid-transfer and mid-packet: defaults back,      R13, second
                 the complete symbol goes out whole and nothing after it; a      review case 6
                 write and a read in the first cycle after the release
backpressure     random ``tready``-low runs at up to 50% duty, one run of 1,700  R4
                 cycles, then one beyond the ring's slack: drops counted, no
                 packet cut or corrupted
join             a carrier enabled mid-symbol, a lane relocking after a bad      R12
                 control block, a ``LANE_OFFSET`` rewrite
lane_settings    ``AXC_START`` moved on a disabled lane, header fields away      R7
                 from their defaults
stopped_lane     one lane's recovered clock stops: the other twelve carriers     second review
                 keep sending and ``LAG_COUNT`` rises                            case 3
registers        every register's default and access, unlisted addresses, byte  interface
                 strobes, address and data apart, write and read of one
                 register together, W1C and ``irq``
================ =============================================================== ==================

The aligned end of a symbol is taken at the ports, as the cycle in which the last lane delivers
the word that completes the symbol's last sample. The FFT cycles per symbol are taken from the
first and last packet's final beat of the symbol, plus 256.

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

========================== ================================================================
bench                      checks
========================== ================================================================
``tb/unit/fft_tb.sv``      FFT and reorder against the model bit for bit, back to back and
                           with gaps, under random and long stalls of the common enable
``tb/unit/lane_tb.sv``     every ring word of two lanes against the stimulus, frame choice,
                           the 1023 to 0 wrap, lock loss, slips, rx and core resets
``tb/unit/timing_tb.sv``   the timing unit's position against an exact count for 10.6 M
                           cycles, a missing pulse, a pulse right after reset
``tb/unit/scheduler_tb.sv`` join, lag, frame wrap and the drop rule with the real ring read
``tb/unit/ring_read_tb.sv`` the FFT input order, stalls at random phases, stale epoch tags
``tb/unit/packet_tb.sv``   every packet byte, stale records, random ``tready`` stalls
``tb/unit/cfg_tb.sv``      the register file and the AXI4-Lite handshakes, resets
========================== ================================================================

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
* Mutant survivors and the coverage figures are listed in the pending files with their counts.
