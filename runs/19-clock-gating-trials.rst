Clock gating trials
===================

Release 1.1 gates the registers of load-enabled words by clock gates that synthesis infers from
the frozen RTL (specification, Clocking, Register clock gating). Six trial layouts led to the
settings at 0d98374, and two more measured other ways to the power target. Every trial ran the flow
with eight threads (the two attempts of the last section with four) from synthesis or from the
clock tree; none of the trial folders is kept. Figures in ps are the flow's own at the slow corner,
or the project's clock-tree report on the extracted layout where it says so.

Trials of the gating settings
-----------------------------

=== ============================================ =====================================================
    settings                                     what it showed
=== ============================================ =====================================================
1   gates of 8 to 16 bits (974 gates for 14,694  954 gates got a buffer behind them: two more tree
    bits), SRAM clocks on the nearest register   levels, builder latency 343.8 to 367.6 ps (release
    leaf, outline from the gated netlist         1.0: 324.0 to 342.6). 11,569 hold cells at global
                                                 route, 7,771 of them on the ring SRAMs' write data:
                                                 the nearest register leaf left near the rings was
                                                 late. Detailed routing left 342 violations at the
                                                 pin edge of a shuffle register file, crowded with
                                                 hold cells; the final extraction stopped
                                                 (RCX-0577). Stopped.
2   gates of 8 to 12 bits (1,337 gates), SRAM    No buffer behind the gates, builder latency 330.9
    clocks on the nearest register leaf or gate  to 356.1 ps, 9,401 hold cells, routed clean.
    feed                                         Extracted at SS: core_clk skew 98.3 ps (limit 80),
                                                 since one ring SRAM hung on a gate feed high in the
                                                 tree (257.7 ps, registers 320 to 369 ps). Sign-off
                                                 ``--only``: size, structure, equiv, crossings,
                                                 gatesim (24 of 24) and rtl (7 of 7) passed; slack
                                                 failed on shift-mode removal at FF, -2.7 ps,
                                                 ``rx_rst_n2`` into the core's copy of lane 2's
                                                 reset.
3   as 2, with a skew bound of 40 ps; SRAM       Skew 54.1 ps, but insertion 359.6 ps (limit 350):
    clocks on the nearest register leaf within   the leaves in the window lay far from the SRAMs.
    10 ps of the median                          14,689 hold cells.
4   as 3; SRAM clocks on the nearest register    Extracted: insertion 339.3 / 240.9 ps at SS / FF,
    leaf or gate feed within 10 ps of the        skew 37.0 / 33.2 ps, core and cfg window 37.0 /
    median less 20 ps                            35.1 ps, Gray buses pass; 11,866 hold cells.
                                                 Sign-off ``--only``: power 96.59 mW of standard
                                                 cells, electrical passed, slack failed on the same
                                                 shift-mode removal (-6.0 ps at TT, -9.9 ps at FF).
                                                 Its outline, sized from the gated netlist, was
                                                 469.80 x 314.28 um, smaller than release 1.0's.
5   as 4, with release 1.0's outline             15,485 hold cells after the tree, 19,783 at global
                                                 route (14,297 on the ring SRAMs' write data).
                                                 Stopped after global route.
6   as 5; SRAM clocks on the nearest register    4,490 hold cells after the tree, 8,583 at global
    leaf or gate feed from 35 ps before to 5 ps  route and in the final layout. Extracted:
    after the median; shift-mode removal of      insertion 332.0 / 234.7 ps, skew 54.8 / 39.2 ps,
    every reset input bounded in the flow        window 54.8 / 39.2 ps. This is the layout at
                                                 0d98374 (run ``20-gated-record``).
=== ============================================ =====================================================

Flow of trial 6
---------------

Synthesis gave 156,755 cells, 46,233 registers, 72,429 um2, 1,337 gates.

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -39.0 ps     -6.1 ps
clock tree                     +27.7 ps     +7.8 ps       4,490
global route                   +38.9 ps     +7.6 ps       8,583
routed, ECO (one round)        +48.6 ps     +7.8 ps       8,583
============================== ============ ============= =========

The tree builder gave core_clk a latency of 317.5 to 341.8 ps and 24.2 ps of skew at its estimate,
1,620 leaf buffers and a depth of 9 to 12. The placed netlist is EQUIVALENT to the RTL with the
hints of synthesis (``make equivalence``).

Power by class
--------------

Standard-cell power at TT on the bench workload, from the sign-off ``power`` check's table per
instance (``power/instances.tsv``) summed by cell class. Release 1.0 is run
``17-release-repeat``'s table, which equals run ``16-release``'s figures:

========================== ============= ============= ============= =============
class (mW)                 release 1.0   trial 4       attempt A     attempt B
========================== ============= ============= ============= =============
registers                  56.01         43.75         43.80         43.75
clock tree buffers         26.53         26.46         24.19         24.78
other logic                24.48         23.71         23.85         23.24
clock gates                0.08          1.87          1.92          1.46
hold cells                 0.66          0.80          0.52          0.68
standard cells             107.76        96.59         94.28         93.90
SRAMs, Liberty part        77.40         77.36         77.38         77.37
========================== ============= ============= ============= =============

* Attempt A: trial 6's settings with BUFx6f and BUFx8 added to the tree's cells, so that the
  builder sizes the leaves to the gates' lighter loads. Builder latency 328.8 to 353.1 ps (11 ps
  more), 7,569 hold cells.
* Attempt B: trial 6's settings with no limit on the bits behind a gate (1,004 gates), so that most
  gates stand above a leaf buffer that they switch. Builder latency 313.4 to 337.6 ps, 13,050 hold
  cells.

Neither attempt was timed or checked beyond the flow and the ``power`` check, and neither is the
committed flow. The registers lost 12.3 mW, near the 13.2 mW that the specification expects; the
clock trees above the gates run every cycle, and the registers behind the RTL's own gates (28.3 mW
of trial 4's registers, 27.7 mW of it in the FFT) are the same as in release 1.0. The 90 mW target
is therefore listed as pending with the best figure.
