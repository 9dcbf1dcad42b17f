First whole sign-off
====================

The sign-off command ran once in full (``-j 2``) on the first routed layout, and then with
``--only slack,electrical`` on the layout after the fixes of the routing record. The layout was
built from the committed RTL, since a unit was being edited in the work tree at the time. The
project's own checks ran on the layout after the fixes, with its extracted parasitics.

Verdicts of the full run
------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   ERROR bench        the RTL does not elaborate: Specified --top-module 'iwf' was not found
   ERROR design       11 of 12 items passed (ports: the same)
   FAIL  size         fail cells: 1.693e+05 cells (at most 1.5e+05), buffers and ties aside
   FAIL  structure    constant_output, unread_input, undriven
   PASS  placement    4 of 4 items passed
   ERROR rtl          Module `iwf' not found
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   ERROR power, ir    the RTL does not elaborate
   FAIL  crossings    9 of 10 items passed (reset/core_rst_n)
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   8 of 13 items passed (slew at one synchronizer, port_buffers)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        38 of 45 items passed (shift mode only)
   PASS  corners      11 of 11 items passed

The design description names only the package file as the RTL, so every check that elaborates the
RTL stops at once: the bench, mutants, coverage, gate simulation, the RTL comparison and, through
the workload, power and IR drop. The size and the reset crossing at the AXI4-Lite handshakes are
the RTL's. The structure check found the tied response outputs and the unread low address bits
(both the RTL's, to be listed with their reason) and the scan inputs, which the layout had joined
to nets of other names. The scan stitch now names those nets after their ports.

Timing
------

The functional mode passes at both corners. Shift mode failed hold on 386 endpoints, all of them
functional inputs of registers behind a lane crossing, and removal at two core-side copies of a
lane reset, because the shift constraints timed the lane clocks against ``core_clk`` as one
synchronous clock with trees 60 to 150 ps apart. It also missed setup by 7.8 ps from ``core_rst_n``
to ``m_axis_tvalid``, where the reset synchronizer is bypassed and both ports take 40% of the
period.

.. code-block:: text

   shift SS  hold          -110.0 ps  lanes[0].buffer.write_state_to_read.stage[1]/D
   shift SS  removal        -17.8 ps  lanes[3].lane_reset_in_core.hold_n/RESETN from rx_rst_n3
   shift SS  output setup    -7.8 ps  m_axis_tvalid from core_rst_n

The shift constraints now give the lane crossings the bound and the missing hold check that they
have in the functional mode, and count the lane reset inputs from ``core_clk``, whose side of each
reset is the later tree. The ECO holds the two reset-to-handshake paths to the shift mode's
budget of 680 ps.

The rows after the fixes are the layout with the synchronizer fix, timed with the new shift
constraints, where the shift-mode hold and removal misses are gone. Its output setup miss is the
path that the last ECO holds to the shift budget, and the sign-off had not read that layout again
when this record was written.

================================ ============ ============ ===============
sign-off slack (ps)              func SS      func FF      shift SS
================================ ============ ============ ===============
setup, first layout              +72.3        +276.9       +548.5
hold, first layout               +41.4        +16.8        -110.0
removal, first layout            met          met          -17.8
output setup, first layout       +163.3       +311.9       -7.8
setup, after the fixes           +72.3        +278.0       +534.3
hold, after the fixes            +28.0        +10.1        +28.0
removal, after the fixes         met          met          +2.7
output setup, after the fixes    +67.7        +260.4       -7.8
================================ ============ ============ ===============

Project checks on the layout after the fixes
--------------------------------------------

================================== =============== =============== ==========
check                              SS              FF              limit
================================== =============== =============== ==========
core_clk insertion                 312.1 ps        211.3 ps        350 ps
core_clk skew                      37.7 ps         26.7 ps         80 ps
cfg_clk skew                       6.2 ps          7.3 ps          80 ps
core_clk and cfg_clk window        53.6 ps         27.3 ps         80 ps
rx_clk insertion, worst lane       199.4 ps        138.6 ps        350 ps
port register offset, worst        9.6 ps          5.9 ps          40 ps
Gray bus spread, worst             40.5 ps         16.4 ps         250 ps
Gray bus delay, worst              141.0 ps        66.2 ps         700 ps
SLVT share                         8.58%                           28%
outline                            469.80 x 313.20 um core, aspect 1.5000
scan shift                         16 chains flushed, 0 mismatches
reset run (RTL)                    455 samples of 15 outputs, none unknown
================================== =============== =============== ==========

The layout deck checks 308 windows of 10 um on this die, a fifth of them, and had finished 20 in
70 minutes. Those 20 show rule classes beyond the stock blocks' (``GCUT.AUX.1`` in 9 windows,
``M4.W.5`` in 6, ``M4.S.2``, ``M2.A.1``, ``M3.A.1``, ``M5.W.5``, ``V1.M2.EN.2``), which are
still to be traced to their cells. LVS passed (7 of 7).

Not checked: the rest of the deck windows, routing and the clock checks of the full run, which
were still running when this record was written; the shift mode's TT and FF corners after the
fixes; the sign-off of the layout after the last ECO (port buffers and the shift budget of the
reset paths). The project's checks above ran on the layout before that ECO, which leaves the clock
network alone.
