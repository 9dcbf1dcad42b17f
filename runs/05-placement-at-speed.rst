Placement at the real clock
===========================

The full RTL was synthesized, floorplanned and placed through detailed placement at the
941 ps core clock, with scan flops swapped in after the floorplan and sixteen chains stitched
after the first global placement. Timing is at SS with ideal clocks, the sign-off's 5% derates,
10% on the SRAMs and register files (typical-only views, so these figures are estimates),
clock gates and the setup uncertainty.

================================ ====================
figure                           value
================================ ====================
cells placed (taps aside)        185,594
sequential cells                 46,255
cell area                        30,500 um2
die                              474.12 x 317.52 um
core                             469.8 x 313.2 um
utilization planned, placed      52.9%, 54.0%
SLVT share                       3.4% (6,390 cells)
setup WNS, TNS                   -10.1 ps, -24.8 ps
hold WNS with ideal clocks       -8.2 ps
global placement overflow        0.099
================================ ====================

The six endpoints that miss are within 11 ps. The worst runs from a ring writer's written index
to the scheduler's completion compare, a 31-bit signed difference that crosses the die from a
lane group to the middle band:

.. code-block:: text

   Startpoint: lanes[1].writer.written_index[93]
   Endpoint: scheduler.written_past[7]
                                -10.05   slack (VIOLATED)

The others are in the W16 constant rotators of FFT stages 3 and 8 and in a ring writer's frame
choice. The Gray pointer paths, with their own 700 ps bound, take 127 to 131 ps from source to
first synchronizer stage inside the elastic buffer fences.

The exceptions that name pins of flops were dropped when scan flops replaced those cells, and the
flow's own constraint file then lacked the two Gray pointer bounds. The constraints are now read
again right after the swap, and the bounds show in the placed reports.

Stage times on 8 threads: synthesis 45 s, floorplan with power grid 18 s, placement from the
first global placement to legal cells 85 s.

Not checked here: clock tree, routing, extraction and hold with a real tree; these come with the
later stages.
