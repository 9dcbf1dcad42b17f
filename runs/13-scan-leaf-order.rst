Scan chains in clock-leaf order
===============================

The chains are stitched by location after the first global placement, before the clock tree
exists, and a snake through a 10 um band crosses leaves often. A shift path between two leaves
sees their skew, and with the 5% derates on the part of the tree that the two flops do not share,
many such paths sat a few picoseconds from the hold limit at FF. With its flops on one leaf, a
shift path shares the tree down to the leaf buffer and keeps about 22 ps of hold slack at FF (the
flop's 36 ps clock-to-output less its 6 ps hold time and the 8 ps uncertainty).

The clock-tree hook now orders each chain once the tree stands. A chain keeps its flops, its two
ends and its synchronizer pairs (a first stage is still followed by its own second stage), and its
flops are grouped by leaf net, leaves in the order in which the old chain first met them. Buffers
and inverters that drove only shift paths are removed. The hook traces every chain again from
``scan_in`` to ``scan_out`` and stops the flow if a chain lost or gained a flop.

.. code-block:: text

   scan: 16 chains in clock-leaf order, leaf changes along the chains 19462 before and 2151 after

Run 13 is run 11's flow with this hook (build folder ``iwf-wt-scan``, placement at six threads,
not committed as a layout). The same classification as in run 12 gives:

=========== ========= ====== ========== ========= ======= ==================
group       endpoints cells  SS and FF  FF only   SS only neither corner
=========== ========= ====== ========== ========= ======= ==================
SRAM input  4,275     4,545  0          4,436     0       109
flop D      668       1,564  261        146       85      1,072
scan SI     295       393    0          49        0       344
other       142       201    8          74        0       119
=========== ========= ====== ========== ========= ======= ==================

========================================= =========== =========== ===========
final layout                              run 10      run 11      run 13
========================================= =========== =========== ===========
hold cells                                24,903      14,193      6,600
of them on scan SI paths                  16,667      8,156       393
hold cell area                            1,643 um2   1,033 um2   507 um2
standard cells (taps and fill aside)      212,639     201,893     193,962
standard cell area                        32,729 um2  32,265 um2  31,707 um2
flow setup, extracted, before the ECO     -133.4 ps   +77.3 ps    +56.6 ps
flow hold, fast corner                    +11.2 ps    +6.7 ps     +6.7 ps
========================================= =========== =========== ===========

The SRAM inputs are the largest group left. The memory views are typical-only and carry the 10%
derate, and without their hold cells the endpoints would miss hold at FF by 17.3 ps on the median
(7.7 to 25.3 ps from the 90th to the 10th percentile), so nearly every one of those cells serves a
real miss.
About 1,200 cells on functional and other paths still serve endpoints that would meet hold
without them; they come from the estimates before routing, as run 12 showed, and are left.

This first version of the ordering also moved functional pins where the scan_out path shared a
buffer with the last flop's loads, which run 14 found in gate simulation; the figures above stand,
the layout's function did not.
