Lane events in an issued symbol, failing on release 1.2's RTL
=============================================================

The interface specification says that when a lane loses lock, or is reset alone, the symbols
already issued finish and later ones go without its carriers, and that ``LANE_OFFSET`` can be
written at any time. The second testbench now has three runs that hit a lane while a symbol is
issued and its carriers still wait for their turn: lane_reset_issued, offset_back_issued and
relock_back_issued (verification plan, Runs of the second testbench). All three fail on release
1.2's RTL and on the frozen RTL, in Verilator and in the simulator. The six earlier runs of the
bench pass.

==================== ============ ============ ============ ============ ============
run                  release 1.2  release 1.2  frozen RTL,  copy A,      copy B,
                     Verilator    simulator    both         both         both
==================== ============ ============ ============ ============ ============
lane_reset_issued    FAIL, 15     FAIL, 15     FAIL, 15     pass         FAIL, 15
offset_back_issued   FAIL, 4      FAIL, 4      FAIL, 4      FAIL, 4      pass
relock_back_issued   FAIL, 4      FAIL, 4      FAIL, 4      FAIL, 4      pass
the six earlier runs pass         pass         pass         pass         pass
==================== ============ ============ ============ ============ ============

The figures are error counts, the same in Verilator and in the simulator wherever both ran.
Copies A and B are scratch copies of the patched RTL in the build folder, never part of the
project, each with one change that tests a cause (below).

Lane reset in frames 512 to 1023
--------------------------------

.. code-block:: text

   lane 1 reset at 14109.825 ns for 30 core cycles, 400 cycles after the first beat of the frame-end symbol (frame 511)
   the frame-end symbol (frame 511): 4 of lane 1's 4 packets sent, DROP_COUNT 0
   lane 1 reset at 32575.068 ns for 30 core cycles, 400 cycles after the first beat of symbol 1 (frame 512)
   ERROR at 35303.298 ns: [issued_sent] no packet for carrier 4 symbol 1 after the lane 1 reset in its issue
   symbol 1 (frame 512): 0 of lane 1's 4 packets sent, DROP_COUNT 4
   ERROR at 35312.625 ns: [issued_drop] DROP_COUNT after the lane 1 reset in the issue of symbol 1 (frame 512): got 00000004, expected 00000000 (mask ffffffff)
   ERROR at 35322.035 ns: [issued_irq] IRQ_STATUS drop bit after the lane 1 reset in the issue of symbol 1 (frame 512): got 00000006, expected 00000000 (mask 00000002)
   lane 1 reset at 50769.303 ns for 30 core cycles, 900 cycles after the first beat of symbol 3 (frame 512)
   ERROR at 53497.533 ns: [issued_sent] no packet for carrier 6 symbol 3 after the lane 1 reset in its issue
   symbol 3 (frame 512): 2 of lane 1's 4 packets sent, DROP_COUNT 6
   BENCH FAIL: 15 errors in test lane_reset_issued, first: [issued_sent] no packet for carrier 4 symbol 1 after the lane 1 reset in its issue

The same reset keeps lane 1's packets in the last symbol of frame 511 and drops them in frame 512.
The ring writer's ``join_index`` and ``written_index`` take the writer's reset, which is the core
reset and the lane's reset in the core together, so a lane reset sets the lane's written indices
to 0. The scheduler's ``issue_mask`` still holds the lane's carriers, and at each one's turn the
slack test looks for ``written_index`` in the interval from ``window_first + 1,985`` to
``window_first + M/2``. With the window at or above ``M/2`` (and below ``M - 1,985``) that interval
wraps past 0, so the zeroed index reads as spent and the carrier-symbol is dropped and counted. A
dropped carrier takes no FFT time, so every later carrier of the lane follows at once. The reset
must fall just before a turn: a probe in a scratch copy of the bench showed the lane locking
again and writing a fresh index 84 ns after a reset, before carrier 4's turn, when the reset came
300 cycles after the first beat. The run's resets at 400 and 900 cycles fall 40 to 50 cycles
before the turn of carrier 4 and carrier 6, which no lane phase can beat.

Copy A clears the two indices on the core reset alone (``if (!rst_n)`` of the tracking block in
``ring_writer`` becomes a test of the core's reset). lane_reset_issued then passes, with all
packets of lane 1's carriers in the three symbols bit for bit and ``DROP_COUNT`` 0. Variants of
the run on release 1.2's RTL agree: resets of lanes 2 and 3 fail in the same way, resets of 13
and 53 cycles fail, and a first pulse naming frame 768 also drops the frame-end symbol (frame
767). Pulses naming frames 0 and 256 pass, with frame 1023's last symbol too, because its window
lies within 1,985 samples of ``M`` and the interval's start wraps as well.

Index moved back while a window waits
-------------------------------------

.. code-block:: text

   symbol 1 sent by every lane at 20246.930 ns; the write of LANE_OFFSET3 160 samples back at 20578.447 ns, 40.7 samples later
   ERROR at 23890.579 ns: [packet_data] carrier 12 symbol 1 differs from the reference from beat 2 on (to beat 117 of 117): got e3fc556dc7bd20d1cf86e6e23dae8f06, expected 7a8d3c73e8d0a6a1dffff1a339a4b507
   symbol 1 (frame 0): 4 of lane 3's 4 packets sent, DROP_COUNT 0
   BENCH FAIL: 4 errors in test offset_back_issued, first: [packet_data] carrier 12 symbol 1 differs from the reference from beat 2 on (to beat 117 of 117): got e3fc556dc7bd20d1cf86e6e23dae8f06, expected 7a8d3c73e8d0a6a1dffff1a339a4b507

   symbol 1 sent by every lane at 20246.930 ns; lane 3's lock loss and relock 160 samples back at 20577.796 ns, 40.7 samples later
   ERROR at 23890.579 ns: [packet_data] carrier 12 symbol 1 differs from the reference from beat 2 on (to beat 117 of 117): got e3fc556dc7bd20d1cf86e6e23dae8f06, expected 7a8d3c73e8d0a6a1dffff1a339a4b507
   BENCH FAIL: 4 errors in test relock_back_issued, first: [packet_data] carrier 12 symbol 1 differs from the reference from beat 2 on (to beat 117 of 117): got e3fc556dc7bd20d1cf86e6e23dae8f06, expected 7a8d3c73e8d0a6a1dffff1a339a4b507

Both runs send lane 3's four packets of symbol 1, and all four differ from the reference. The two
runs give the same packets, since both leave the block's index ``w`` holding the sample of
``w + 160``. The reference model reproduces carriers 12 and 13 exactly from a window whose samples
0 to 911 are as sampled and 912 to 1023 are 160 samples later, and from no other split (all
1,025 were tried). Sample 912 of the window is index 2,144, the first sample of the basic frame
that the lane writes after the move. So the lane's new samples land on the ring words of symbol
1's window with the same epoch tag, while the scheduler fixed ``issue_mask`` at the aligned end,
and the lane's written index, now 160 samples lower than before, stays inside the 1,984-sample
slack. Neither the epoch
test nor the slack test sees the overwrite. Everything after symbol 1 is right: lane 3's packets
of symbols 2 to 4 match the moved-lane reference, and ``DROP_COUNT`` stays 0.

Copy B discards a ring write while its carrier is in ``issue_mask`` during the issue and the word
lies in the issued window (a few lines in ``iwf``'s ring loop, the writer told that the write was
taken). offset_back_issued and relock_back_issued then pass, lane 3's symbol 2 included, and
lane_reset_issued still fails, so each run fails for its own cause. Copy B is a test of the
cause, not a mend: it leaves the written index and the join rule as they were.

The moved-lane reference comes from a small addition to the reference model, the samples by the
block's index of a radio that frames apart from ``LANE_OFFSET`` (reference model, Contents), with
its own tests and a generated file of lane 3's packets.

Commands
--------

From the worktree's root, one build or run at a time, three threads at most:

.. code-block:: text

   make eco-rtl
   sed 's|^rtl/|build/eco/rtl/|' tb/extra_files.f > build/extra/files_eco.f
   verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
     --Mdir build/extra/eco_new --top-module iwf_extra_tb -o sim -f build/extra/files_eco.f
   build/extra/eco_new/sim +test=lane_reset_issued +period_ns=0.941     (and the eight other runs)
   signoff run signoff/iwf-eco.toml -j 3 --only coverage --out build/signoff/coverage24
   python3 -m unittest discover -s tests/model -p 'test_*.py'
   make check-cases

The simulator ran each run with the project's four-state command (``four_state_sim`` in the tools'
make include) on the same file list, one thread. The frozen RTL took ``tb/extra_files.f`` as it
stands. The sign-off's coverage check builds the second bench its own way (``--x-initial unique``,
the macros' models) and gave the same three failures and six passes. With the pending rows in
place the check is open, not failed.

========================= ============ =========================== ===========================
run                       simulated    Verilator, wall             simulator, wall with build
========================= ============ =========================== ===========================
lane_reset_issued         72 to 75 us  1.8 to 3.0 s                1.4 s
offset_back_issued        53 us        1.3 to 2.2 s                1.5 s
relock_back_issued        53 us        1.3 to 2.2 s                1.4 s
========================= ============ =========================== ===========================

A Verilator build of the second bench takes 150 to 200 s at three threads. The nine runs together
take about 11 s in Verilator, and the first bench's twelve about 14 s, within the 40 s that the
sign-off allows for all runs.

Not run
-------

The sign-off's mutant check and the netlist runs were not run with the new runs, and neither was
the whole sign-off. Both are expected to stand open on the pending rows until the RTL changes. No
run moves a lane's index back while one of its windows is being read, or disables and enables a
lane in an issued symbol, and lane_reset_issued takes lanes 1 to 3 only. Copies A and B were
run on the second bench alone.
