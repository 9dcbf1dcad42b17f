Frozen RTL from a clean start to the whole sign-off
==================================================

The RTL was frozen at df681dd, after the lane lock change, and the whole flow ran again from
synthesis with the ECO stage of a8ab394. The sign-off command then ran whole (``-j 12``) on that
layout, and the project's checks ran on it too.

Flow
----

The lock change moved little in synthesis (169,927 cells against 169,741), but placement differed,
and detailed routing came out far worse than global routing:

============================== =============== ================= ==========
stage (flow, slow corner)      setup WNS       setup TNS         hold WNS
============================== =============== ================= ==========
placement, ideal clocks        -37.3 ps        -75.9 ps          -5.4 ps
clock tree                     +13.7 ps        0                 +7.9 ps
global route                   +11.7 ps        0                 +5.1 ps
detailed route, extracted      -133.4 ps       -722.7 ps         +9.0 ps
ECO round 1                    -43.2 ps        -582.6 ps         +11.2 ps
ECO round 2                    -0.3 ps         -0.5 ps           +11.2 ps
ECO round 3                    -0.6 ps         -0.7 ps           +11.2 ps
============================== =============== ================= ==========

Placement had put the second stage of lane 1's lock synchronizer 212 um from its first, beside the
new lock logic that reads it. The ECO moves such a stage back beside its first stage, and its
first repair then worked against the extracted wires of the nets that it had just moved:

.. code-block:: text

   eco: lanes\[1\].lock_sync.q$_DFF_P_ moved beside lanes\[1\].lock_sync.stage$_DFF_P_, 212 um
          0 |  0 |    0 |   0 | ... | -1610.438 | -4044.5 | 14 | lanes\[1\].lock_sync.q$_DFF_P_/D

It ended at -43.2 ps on the stage 5 rotators, whose capture clock came 42 ps before the launch
clock there:

.. code-block:: text

   306.75   clock network delay (propagated)          launch, butterfly_re[6]
   264.68   clock network delay (propagated)          capture, rotator.re_cos_low[23]
   -43.16   slack (VIOLATED)

The ECO therefore runs up to three rounds, each on the routed and extracted result of the one
before. The second round repaired the rotators to -0.3 ps in the flow's own timing, and the third
changed nothing. Global routing ended two edges one track over, and detailed routing and each ECO
round ended with no violation.

Whole sign-off
--------------

.. code-block:: text

   PASS  lock, design (14 of 14), bench (19 of 19), placement, grid, mutants, equiv, macros,
         parasitics, corners, lvs, drc, ir, power, rtl, crossings, gatesim, structure, coverage
         (the last eight failed only on pending rows under which nothing fails any more)
   OPEN  size         fail cells: 1.6964e+05 cells (at most 1.5e+05), buffers and ties aside
   FAIL  electrical   slew/func/SS and slew/shift/SS: 8 pins over; worst rebuffer3891/A 0.3289 ns
   FAIL  slack        45 of 48 items passed (only the three stale pending rows)
   FAIL  sdc          24 of 25 items passed: input_delay/func on the lane inputs
   PASS  routing, clocks (40 of 40), constrained, exceptions
   ERROR record       runs/signoff.csv has no row for iwf: run once with --record, and commit it
   SIGNOFF FAIL iwf (not signed off)

The run took 3 hours 9 minutes. Timing, DRC and gate simulation finished within the first hour and
a half; the constraint audits of the two modes then took about an hour and a half each on one core,
and the routing check's second pass, at a second tile size, ended the run. The power at TT with the
bench's workload is 279.6 mW, and static IR drop is 1.31% on VDD and 1.33% on VSS.
Functional setup, hold and removal are met at SS, TT and FF, and so is shift mode:

================== ============ ============ ============ ============ ============
sign-off (ps)      setup        hold         removal      output setup output hold
================== ============ ============ ============ ============ ============
func SS            +4.7         +35.3        no path      +128.2       +125.2
func TT            +231.4       +22.4        no path      +224.4       +83.5
func FF            +275.9       +7.7         no path      +280.6       +60.3
shift SS           +718.0       +22.9        +49.9        +170.2       +125.2
shift TT           +1,239.7     +10.8        +42.2        +300.7       +83.5
shift FF           +1,496.6     +2.4         +39.4        +372.8       +60.3
================== ============ ============ ============ ============ ============

The layout's only new miss is slew. Eight pins read 324 to 329 ps at SS against 320, although the
ECO had repaired every net to 320 ps in its own timing:

.. code-block:: text

   rebuffer3891/A                          0.320000    0.328932   -0.008932 (VIOLATED)
   _191573_/A                              0.320000    0.327665   -0.007665 (VIOLATED)
   _237169_/A1                             0.320000    0.327657   -0.007657 (VIOLATED)
   pass_through.dl_stage[178]$_DFF_P_/D    0.320000    0.326267   -0.006267 (VIOLATED)

All eight lie on nets that the ECO's own report passes. The worst, ``net3872`` from ``rebuffer3888``
to eight loads with 36 fF, reads 350 ps with the flow's final parasitics in a timing session of its
own at the slow corner alone, while the ECO session, which loads both corners, finds no slew over
its limit on the same parasitics. A trial ECO that repaired to 300 ps in place of 320, on a copy of
the layout, left the same net at 331 ps in the sign-off command's timing, so the cause is the ECO
session's view of slew and not the margin. The trial was not kept, and the slew stays open.

The constraint check found one more miss, on the lane inputs, which the first whole run never
reached and the placed layout's early run passed:

.. code-block:: text

   fail input_delay/func: lane0_data[0], ... and 64 more: [0.008067, 0.9581] ns against the mean
        clock arrival at SS (min at most 0.15, max at least 1.1)
   ... lane3_data[0], ... and 64 more: [-0.03542, 0.9146] ns

Both bounds of every lane sit early by that lane tree's mean insertion (119 to 184 ps), as if the
budget counted from the ``rx_clk`` edge at the port. The constraints give the lane budget from the
mean arrival like every other port, and add a second hold check from the port edge with
``-add_delay``, since the PHY launches on the clock that it drives into the block. Before the tree
the two entries coincide, which is why the early run passed. The second entry is the likely cause,
but no run without it has been made, so this stays open.

Project checks
--------------

=========================================== =============== =============== ========
check                                       SS              FF              limit
=========================================== =============== =============== ========
core_clk insertion                          314.3 ps        217.7 ps        350 ps
core_clk skew                               32.5 ps         27.4 ps         80 ps
core_clk and cfg_clk window                 44.3 ps         27.4 ps         80 ps
worst rx_clk insertion                      185.5 ps        132.3 ps        350 ps
port registers from the mean, worst         10.2 ps         8.4 ps          40 ps
Gray bus spread, worst                      40.3 ps         16.5 ps         250 ps
Gray bus source to synchronizer, worst      146.6 ps        68.4 ps         700 ps
SLVT share                                  4.72%                           28%
scan shift                                  16 chains flushed               every chain
four-state reset run                        no unknown control output among 15
=========================================== =============== =============== ========
