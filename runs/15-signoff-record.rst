Recorded whole sign-off of the release layout
=============================================

The layout was built in a fresh clone of the project by ``make final`` (eight threads): first at
cb07735, moved to 2fce56d during the floorplan stage (a comment in the extraction script, which
the ECO and final stages read after the move), and from the clock tree on again at 2d25537, which
mends the chain ordering that run 14 found at fault. The project's checks ran on it, ``make
handoff`` and ``make views`` wrote the hand-off views, and the sign-off command then ran whole with
``--record`` (``make signoff-run SIGNOFF_FLAGS=--record``, ``-j 12``). At f1e4765, the commit that
adds the rebuilt views, every stage's input checksum matches, so ``make signoff`` there finds the
layout up to date. The final netlist was also checked against the RTL by the equivalence checker
before the run (EQUIVALENT).

Flow
----

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -37.3 ps     -5.4 ps
clock tree                     +23.0 ps     +8.2 ps       4,875
global route                   +39.0 ps     +7.9 ps       1,867
routed, extracted              +45.2 ps     +7.2 ps
ECO, one round of 15 cells     +45.2 ps     +7.2 ps
============================== ============ ============= =========

The scan chains changed leaf 2,151 times instead of 19,462, and no functional pin changed its
source. Global routing ended with one edge one track over its adjusted capacity (free tracks left),
detailed routing with no violation, and the ECO's electrical report was empty.

Project checks
--------------

The project's checks on the same layout (clock trees and Gray buses at SS and FF on the final
SPEF, ports from the mean, SLVT share, outline, scan shift through every chain on the final
netlist, the four-state reset run), and the final netlist against the RTL:

.. code-block:: text

   clock-tree-report SS: PASS   core_clk insertion 321.2 ps, skew 33.9 ps, core+cfg window 45.9 ps,
                                rx_clk insertion 187.7 ps at worst, port registers within 14.4 ps
   clock-tree-report FF: PASS   core_clk insertion 221.9 ps, skew 27.6 ps, window 27.6 ps,
                                rx_clk insertion 135.5 ps, port registers within 9.7 ps
   gray-bus-report SS: PASS, 8 buses   spread 42.7 ps, delay 147.2 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 17.5 ps, delay 68.7 ps at worst
   PASS: SLVT share 6.78% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed (746 to 3,668 flops a chain, no mismatch)
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output
   equivalence-final: Verdict: EQUIVALENT (exit 0)   (run 13's netlist: NOT-EQUIVALENT (exit 1))

The SLVT share rose from 4.72% (run 10), since the 20 ps setup margin before routing sized more
cells up.

Hold cells
----------

================================= ============ ============
final layout                      run 10       this run
================================= ============ ============
hold cells                        24,903       6,742
on scan SI paths                  16,667       404
on SRAM inputs                    6,055        4,525
on flop D pins                    2,043        1,711
other                             359          231
hold cell area                    1,643 um2    517 um2
standard cells (taps, fill aside) 212,639      194,310
standard cell area                32,729 um2   31,561 um2
================================= ============ ============

A cell whose chain serves two endpoints counts in each group, so the groups add up to a little
more than the total. Of the 1,711 cells on flop D pins, 1,157 serve endpoints that would meet hold
at both corners without them, and so do 360 of the 404 on scan paths (run 12 gives the cause).

Hand-off
--------

``make handoff`` wrote ``iwf.gds``, ``iwf.lef``, ``iwf_ss.lib``, ``iwf_tt.lib``, ``iwf_ff.lib``,
``iwf.v``, ``iwf_max.spef``, ``iwf_min.spef``, ``iwf_func.sdc``, ``iwf_shift.sdc``,
``iwf_pins.csv``, ``clock_tree.rpt``, ``gray_bus.rpt`` and ``iwf_gds_empty_cells.txt`` in 2 minutes
6 seconds. None of the four memory macros has a layout in the kit, so the GDS holds their
outlines only:

.. code-block:: text

   handoff: macros without layout in iwf.gds: fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64

``make views`` copied the LEF, the three timing models and the pin order into ``views/`` (the LEF
and the pin order did not change from the earlier views) together with the report excerpts, and
the sign-off's rebuilt check compares the five.

``make views-compare`` (13 minutes), in ps from the clock edge at the block's pin, without
uncertainty:

.. code-block:: text

   port                 clock     figure    model SS   flat SS    diff  model FF   flat FF    diff
   lane0_data[0]        rx_clk0   setup         29.5      29.9    -0.4     -10.6     -10.4    -0.2
   lane0_data[0]        rx_clk0   hold          47.3      48.3    -1.0      50.6      51.0    -0.4
   lane1_header[1]      rx_clk1   setup         33.4      34.8    -1.4      -9.6      -8.4    -1.2
   lane1_header[1]      rx_clk1   hold          51.1      51.6    -0.5      49.7      49.3     0.4
   lane3_valid          rx_clk3   setup         84.9      85.1    -0.2       4.8       4.9    -0.1
   lane3_valid          rx_clk3   hold          -1.3      -0.8    -0.5      45.0      45.3    -0.3
   m_axis_tready        core_clk  setup          6.6       6.6     0.0     -13.1     -13.1     0.0
   m_axis_tready        core_clk  hold         191.0     188.9     2.1     139.9     137.6     2.3
   m_axis_tdata[0]      core_clk  c2q_max      498.9     523.4   -24.5     309.6     324.9   -15.3
   m_axis_tdata[0]      core_clk  c2q_min      464.1     441.0    23.1     297.6     282.8    14.8
   m_axis_tvalid        core_clk  c2q_max      592.5     619.2   -26.7     386.7     403.1   -16.4
   m_axis_tvalid        core_clk  c2q_min      477.8     458.8    19.0     316.6     303.5    13.1
   s_axil_awvalid       cfg_clk   setup        167.3     166.2     1.1      26.7      25.3     1.4
   s_axil_awvalid       cfg_clk   hold         123.3     119.3     4.0     132.8     131.8     1.0
   s_axil_wdata[31]     cfg_clk   setup         -3.4      -9.2     5.8     -55.2     -60.6     5.4
   s_axil_wdata[31]     cfg_clk   hold         116.6     124.7    -8.1     121.4     127.6    -6.2
   s_axil_rdata[0]      cfg_clk   c2q_max      613.8     644.3   -30.5     371.4     389.7   -18.3
   s_axil_rdata[0]      cfg_clk   c2q_min      581.9     553.4    28.5     354.6     337.0    17.6
   s_axil_arready       cfg_clk   c2q_max      690.0     724.2   -34.2     406.8     426.8   -20.0
   s_axil_arready       cfg_clk   c2q_min      557.5     541.5    16.0     351.9     340.7    11.2
   tu_frame_pulse       core_clk  setup         -6.1      -7.9     1.8     -55.8     -58.2     2.4
   tu_frame_pulse       core_clk  hold         120.2     124.8    -4.6     116.1     119.7    -3.6
   tu_frame_number[9]   core_clk  setup        -12.2     -15.4     3.2     -60.1     -63.8     3.7
   tu_frame_number[9]   core_clk  hold         117.1     123.4    -6.3     118.1     123.3    -5.2
   dl_in[0]             core_clk  setup          3.8       4.3    -0.5     -67.7     -67.5    -0.2
   dl_in[0]             core_clk  hold         111.8     112.0    -0.2     126.0     126.1    -0.1
   dl_in[263]           core_clk  setup        -45.0     -44.5    -0.5     -66.3     -66.1    -0.2
   dl_in[263]           core_clk  hold         143.7     143.9    -0.2     123.4     123.4     0.0
   dl_out[0]            core_clk  c2q_max      594.1     624.0   -29.9     382.7     401.8   -19.1
   dl_out[0]            core_clk  c2q_min      560.2     532.7    27.5     366.1     347.9    18.2
   dl_out[263]          core_clk  c2q_max      647.4     679.3   -31.9     373.6     391.9   -18.3
   dl_out[263]          core_clk  c2q_min      626.3     595.2    31.1     363.2     345.0    18.2

Inputs agree within 9 ps. Clock-to-output differs by the 5% derate, which the models' arcs leave
out: the latest reads 15 to 35 ps early and the earliest 11 to 32 ps late. The integration notes
ask the chip to derate the block's cells as its own.

Whole sign-off
--------------

``signoff run signoff/iwf.toml -j 12 -D flow=... --record`` ran 2 hours 38 minutes and printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  bench        20 of 20 items passed, 108 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  structure    7 of 7 items passed, 169 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  grid         7 of 7 items passed, 570 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  crossings    10 of 10 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 1525 s
   PASS  gatesim      24 of 24 items passed, 1629 s
   PASS  power        8 of 8 items passed, 2158 s
   PASS  macros       19 of 19 items passed, 2668 s
   PASS  electrical   13 of 13 items passed, 3214 s
   PASS  parasitics   3 of 3 items passed, 3218 s
   PASS  slack        45 of 45 items passed, 3233 s
   PASS  corners      11 of 11 items passed, 3235 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  ir           2 of 2 items passed, 3274 s
   PASS  rtl          7 of 7 items passed, 3585 s
   PASS  exceptions   3 of 3 items passed, 7644 s
   PASS  constrained  19 of 19 items passed, 7647 s
   PASS  clocks       40 of 40 items passed, 7648 s
   PASS  sdc          25 of 25 items passed, 7649 s
   PASS  routing      5 of 5 items passed, 9439 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iwf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Main figures, from its report:

================================== ===================================== ====================
item                               this run                              run 10
================================== ===================================== ====================
setup, func, SS                    +46.4 ps                              +4.7 ps
hold, func, SS / TT / FF           +23.7 / +14.7 / +7.2 ps               +35.3 / +22.4 / +7.7 ps
shift: setup SS, hold FF           +737.8 ps, +7.2 ps                    +718 ps, +2.4 ps
removal, shift, SS / TT / FF       +93.4 / +57.6 / +39.0 ps              +49.9 / +42.2 / +39.4 ps
slew, worst, SS / TT / FF          258.4 / 194.8 / 179.5 ps, none over   8 pins over at SS
sdc                                25 of 25                              lane inputs failed
cells (size)                       169,640 of 340,000                    169,640 of 150,000
power, TT, workload                279.2 mW                              279.6 mW
static IR drop, VDD / VSS          1.31% / 1.33%                         1.31% / 1.33%
coverage, lines / branches         98.9% / 97.2%                         98.5% / 96.8%
placed cells, cell area            194,310, 31,561 um2                   (not reported)
goals                              5 of 5, die 150,543 um2               4 of 4
================================== ===================================== ====================

The hold cells cost little power (279.6 to 279.2 mW), as most of them sat on shift paths that the
workload does not toggle. Notes that the run printed and that bound what it judged: the memories
are black boxes with no layout, taken as their LEF pins; their timing views are typical only, so
paths that touch them and the power are estimates; the DRC deck ran on 308 of the die's 1,536
windows and left 130,552 markers in 15 rules that stock blocks break too; ASAP7 has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins; the RTL comparison rests 1,916 of its
144,283 compare points on 20,000 random cycles; the crossing check lists ``core_rst_n`` in shift
with its reason and does not verify it.

Not run: the release run (``--release``), which compares with this record and takes a run of its
own.

