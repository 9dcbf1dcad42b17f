Recorded whole sign-off of release 1.2's layout
==============================================

The sign-off command ran whole with ``--record`` on the layout of run ``32-proved-eco``
(``signoff run signoff/iwf-eco.toml -j 12 -D flow=build/eco --record``, started by hand in the
checkout at commit 58ba46a, with the views of that commit and no pending row, rather than through
``make signoff``, whose earlier parts had run already).

Verdict
-------

SIGNOFF PASS, in 3 hours 27 minutes (``-j 12``; the constraint checks ended last, 12,340 s in).
With ``--record`` the record check compares nothing and writes the run's 19 figures to
``runs/signoff.csv``, committed with this record. What the command printed, shortened:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 12 s
   PASS  size         2 of 2 items passed, 150 s
           note: the design has 155826 of the 340000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 186 s
   PASS  design       14 of 14 items passed, 220 s
   PASS  structure    7 of 7 items passed, 342 s
   PASS  placement    4 of 4 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 652 s
           note: lines: 98.5% by the design's own bench alone, which is what binds at a release
           note: branches: 96.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 844 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  grid         7 of 7 items passed, 850 s
   PASS  equiv        6 of 6 items passed, 1290 s
   PASS  crossings    12 of 12 items passed, 1648 s
   PASS  frozen       7 of 7 items passed, 1727 s
   PASS  lvs          7 of 7 items passed, 2424 s
   PASS  macros       19 of 19 items passed, 3691 s
   PASS  gatesim      24 of 24 items passed, 3734 s
   PASS  electrical   13 of 13 items passed, 3892 s
   PASS  parasitics   3 of 3 items passed, 3899 s
   PASS  slack        45 of 45 items passed, 3934 s
   PASS  corners      11 of 11 items passed, 3939 s
   PASS  power        8 of 8 items passed, 4893 s
   PASS  drc          3 of 3 items passed, 5721 s
   PASS  rtl          7 of 7 items passed, 5999 s
   PASS  ir           2 of 2 items passed, 6052 s

   PASS  routing      5 of 5 items passed, 10966 s
   PASS  exceptions   3 of 3 items passed, 12334 s
   PASS  clocks       40 of 40 items passed, 12338 s
   PASS  constrained  19 of 19 items passed, 12339 s
   PASS  sdc          25 of 25 items passed, 12340 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.5609e+05 die_area_um2=1.5054e+05 cell_area_um2=30181 wire_length_um=1.6778e+06
            power_mw=259.95 period_ns=0.941 setup_slack_ns=0.010244 hold_slack_ns=0.009591
            exceptions=24 standard_cell_power_mw=88.583 symbol_latency_at_16_carriers_cycles=4637
   SIGNOFF PASS iwf-eco: 30 passed; not applicable: antenna, levels, faults, record

Setup slack +10.2 ps at SS and hold +9.6 ps are the sign-off's own figures and equal the flow's.
Standard-cell power is 88.58 mW at TT, under the 90 mW goal.

Why it is slow. The constraint audit of the shift mode at SS ran single-threaded from 05:46 to
about 08:05. With ``scan_en`` free in the shift mode (commit 0f8de45) its audit lists 195,723 path
starts against 1,878 in the functional mode, since the capture paths are timed beside the shift
paths. In release 1.1's record (run ``23-gated-tree-record``), with ``scan_en`` held, the whole
command ended in 2 hours 1 minute. A release run of this layout, which builds everything first,
should be planned at four and a half hours or more.

This is a recorded run, not a release run: a release run is ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone, with the record compared, and has not been made on this layout.
