Routing, ECO and the final database
===================================

The block with its clock trees was routed on M2 to M7, with global routing and repair first, then
detailed routing, filler cells, an ECO round on the routed database and the final database with
its DEF, GDS and parasitics. Timing below is the flow's own, at SS and FF in one session, with
scan enable left free so that shift-mode hold counts too.

Global route
------------

The first global route left 11 edges over capacity after its extra rounds, in single grid cells
around the pass-through registers and the lane groups' read muxes, at 17.3% use of the tracks.
Two changes were tried, each judged at global route:

=============================================== ========================== ===================
global route                                    edges over (tracks)        setup WNS, hold WNS
=============================================== ========================== ===================
platform's 25% kept back on M2 to M7            11 (11)                    +39.5 ps, +15.0 ps
15% kept back on M2 to M4                       5 (5)                      +58.5 ps, +15.0 ps
the same with 100 rounds in place of 30         5 (5)                      +58.5 ps, +15.0 ps
=============================================== ========================== ===================

The five edges left are each one track over, at the pins of the FFT's register files and in the
middle band (0.1% of the die above capacity), where more rounds change nothing. Detailed routing
was started from there, since the timing was met and no region was congested, and it cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14908.     (first pass)
   [INFO DRT-0199]   Number of violations = 330.       (fourth pass)
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took under three minutes on 8 threads, for 1,686,248 um of wire.

ECO round
---------

The ECO stage extracts the routed database, repairs design rules, setup and hold on those
parasitics at both corners and routes the changed nets again. Its first run found one hold miss
(-0.4 ps) and padded every end under the 15 ps margin. The final report then showed one design rule
miss, a slew of 545 ps against 320 at the second stage of the lane 0 lock synchronizer:

.. code-block:: text

   lanes[0].lock_sync.q$_DFF_P_/SI       320.00  545.18 -225.18 (VIOLATED)
   lanes[0].lock_sync.stage$_DFF_P_/QN   320.00  525.71 -205.71 (VIOLATED)

Placement had put the two stages 181 um apart, and the nets between synchronizer stages are kept
from buffering. The ECO now moves each second stage that lies over 20 um from its first stage
beside it, with the inverter ahead of its D input, and hangs its clock pin on the first stage's
leaf. That moved five stages (the lane 0 lock synchronizer and four reset synchronizers, 25 to
181 um), and the slew report of the final database is empty.

The sign-off's structure check also read the scan inputs as unread and their input buffers as
undriven. The scan stitch had given each scan input a net of another name, which a netlist joins
to the port by an assignment. The stitch now names the net after its port, and the final netlist
holds no assignment but those of the constant response outputs.

The full sign-off then found seven inputs with no buffer between the pin and the logic, which the
repairs had taken out, and a shift-mode miss of 7.8 ps from ``core_rst_n`` to ``m_axis_tvalid``
(first sign-off record). The ECO now puts a buffer at every input pin whose net meets logic other
than one buffer or inverter, kept from later repairs (nine inputs, ``scan_en`` among them), and
holds the two reset-to-handshake paths to the shift mode's 680 ps in its own session.

Figures
-------

================================== =================== ==================
final database                     before the fixes    after
================================== =================== ==================
setup WNS (flow, both corners)     +66.7 ps            +3.3 ps (1)
hold WNS (flow, both corners)      +17.2 ps            +10.2 ps
router violations                  0                   0
slew misses                        3 pins              none
cells (taps, fill and decap aside) not counted         207,030
SLVT share                         not counted         8.58%
static IR drop (flow's estimate)   2.08% VDD, 2.15% VSS 2.08% VDD, 2.15% VSS
================================== =================== ==================

(1) With the reset-to-handshake paths held to the shift budget. Without that bound the figure
was +34.2 ps, and the sign-off read +67.7 ps at SS on that layout.

The ECO inserted 6,568 hold buffers on top of 9,913 after the tree and 3,191 at global route, and
setup fell from +66.8 to +34.2 ps with the moved reset synchronizers. The hold margin is the main
cost, so it is to be set from the sign-off's hold figures rather than kept at 15 ps everywhere.
The flow's IR figure uses its own default activity, not the sign-off's workload.
