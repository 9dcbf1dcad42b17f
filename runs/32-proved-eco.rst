ECO with proved cones, and scan enable timed
============================================

Release 1.2's layout is release 1.1's routed layout with one ECO that carries both RTL patches (the
elastic buffers' flush handshake and the issued windows). Run ``31-issued-window-eco`` built it with
an ECO stage that took a layout net or a constant in place of a new net whenever the two agreed on
4,096 random patterns, and the result failed the sign-off's equiv check in 257 registers. This run
builds the same ECO with the stage mended (commit 2bb0913), and times ``scan_en`` in the shift mode
(commit 0f8de45). The layout was built by ``make final`` on 8 threads at commit 0f8de45 (the flow of
2bb0913, whose later commits change only constraints, documents and the sign-off configuration);
release 1.1's base layout came from the build cache, whose stage inputs equal the commit's.

The ECO stage now proves
------------------------

Random patterns still propose: the registers, clock-gate enables, macro inputs and output ports
whose values differ from the patched RTL's synthesis, the shared enable nets whose loads move, and
the layout nets and constants that could stand in for a new net. Proofs decide. Every input whose
patterns agree is proved equal, in the layout with the moved loads, to the new netlist's, by one
miter of 51,709 outputs (one exclusive or each) that ABC's SAT sweeping (``&fraig``) reduces; an
output that does not become the constant 0 would be rewired. Every constant and layout net that
the patch takes in place of a copied cell is proved the same way, and the patch is built again
without the refused ones until each claim it makes is proved:

.. code-block:: text

   eco_cones: 5276 register and gate inputs differ
   eco_cones: 1084 register and gate inputs still differ
   eco_cones: 51709 other inputs proved equal, 0 not proved
   eco_cones: build 1: 2138 constants and layout nets taken in place of copies, 1717 newly proved, 421 not proved
   eco_cones: build 2: 1874 constants and layout nets taken in place of copies, 90 newly proved, 67 not proved
   eco_cones: build 3: 1819 constants and layout nets taken in place of copies, 10 newly proved, 2 not proved
   eco_cones: build 4: 1819 constants and layout nets taken in place of copies, 2 newly proved, 0 not proved
   eco_cones: 32 new registers, 10 nets replaced, 1084 inputs rewired, 2466 cells to copy, 4 registers renamed

The 421 claims refused in the first build are the ones that run 31's stage took unproved; they
include the constants that stood for the carries into the upper written-index bits. The miter's
refusals are its failing case: run 31's layout, built with all of them taken, failed equiv.

The patch in the database and its repair (``flow/eco_patch.tcl``, 10 ps setup margin):

.. code-block:: text

   eco: patch, 2953 cells new, resized or moved, 5700 nets routed again
   eco: patch setup wns -559.4 tns -289366.1, hold wns 9.6 tns 0.0
   eco: round 1 setup wns -26.8 tns -840.3, hold wns 9.6 tns 0.0
   eco: round 2 setup wns 7.1 tns 0.0, hold wns 9.6 tns 0.0
   eco: round 3 setup wns 10.2 tns 0.0, hold wns 9.6 tns 0.0
   eco: 2420 cells removed, 455 spare cells

``flow/frozen_except.py`` wrote the frozen set's exceptions from it: the 2,420 removed cells and
five cells that timing repair widened and the legalizer placed again (the core reset
synchronizer's output flop, two hold buffers and two flops).

Scan enable
-----------

Before: with ``scan_en`` held at 1 by the shift constraints and at 0 by the functional ones, no pin
that it reaches is timed in either mode. ``make scan-en-report`` (an OpenSTA session, a report and
not a check) on release 1.1's layout with the shift constraints of commit 2bb0913:

.. code-block:: text

   scan_en report at SS: shift_held.sdc on final.v
   scan flop SE pins: 46203; held constant by case analysis 46203; with a setup or hold check 0; without 46203; worst setup none, worst hold none
   clock gate test (SE) pins: 1004; held constant by case analysis 1004; with a setup or hold check 0; without 1004; worst setup none, worst hold none
   scan_en max paths: none
   scan_en min paths: none

The same at FF. After: the shift constraints hold only ``test_mode``; ``scan_en`` keeps its budget of
1,600 ps (40% of the 4 ns shift period) from ``core_clk``'s mean arrival and adds one from each
``rx_clk``'s, so each pin is timed with setup and hold against its own clock; a copy that reaches
another domain keeps a crossing's bound of two shift periods without clock latency. On release
1.1's layout with these constraints, at SS, one period would have missed by 14.7 ps on such a
crossing copy (``core_clk``'s into a lane's store flop), which is why the bound is two. On this
run's layout:

.. code-block:: text

   scan_en report at SS: shift.sdc on final.v
   scan flop SE pins: 46270; held constant by case analysis 0; with a setup or hold check 46270; without 0; worst setup 34.6 ps, worst hold 148.2 ps
   clock gate test (SE) pins: 1004; held constant by case analysis 0; with a setup or hold check 1004; without 0; worst setup 120.2 ps, worst hold 343.5 ps
   scan_en max paths: 94548 ends, port to pin 249.5 to 2123.4 ps, slack 34.6 to 5882.5 ps
   scan_en min paths: 47274 ends, port to pin 189.4 to 1682.4 ps, slack 148.2 to 1625.1 ps

   scan_en report at FF: shift.sdc on final.v
   scan flop SE pins: 46270; held constant by case analysis 0; with a setup or hold check 46270; without 0; worst setup 1167.8 ps, worst hold 56.7 ps
   clock gate test (SE) pins: 1004; held constant by case analysis 0; with a setup or hold check 1004; without 0; worst setup 1205.2 ps, worst hold 165.0 ps
   scan_en max paths: 94548 ends, port to pin 118.2 to 1044.3 ps, slack 1167.8 to 6119.9 ps
   scan_en min paths: 47274 ends, port to pin 102.8 to 836.2 ps, slack 56.7 to 801.0 ps

All 47,274 pins are timed and met at both corners. Each pin ends one max path in its own clock's
group and one in the group of the crossing bounds. The tree from the port is a buffer chain that reaches its
farthest pins in 2.1 ns at SS, 34.6 ps inside the budget; nothing repairs it, since the flow's
timing repair runs in the functional mode, where ``scan_en`` has no setup check (the clock-tree
stage sets a setup false path from it, and frees it only for hold repair of the shift paths).

Sign-off, ``--only`` runs
-------------------------

``signoff run signoff/iwf-eco.toml -j 4 -D flow=build/eco --only equiv,frozen,structure,placement,crossings``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 144 s
   PASS  placement    4 of 4 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 422 s
           note: compared only with scan_en = 0
   PASS  crossings    12 of 12 items passed, 604 s
   PASS  frozen       7 of 7 items passed, 623 s
           note: placement: frozen.except allows 2429 changes
           note: clock_tree: frozen.except allows 75 changes

The frozen set: 3,018 cells added, 2,424 removed, 69 resized, 5 moved (listed), 8,906 nets routed
again; pins, pin order, outline, placement, ports and clock tree otherwise unchanged.

``make equivalence-eco`` (the equivalence checker, the ECO's final netlist against the patched RTL,
guided by the new synthesis) is EQUIVALENT in 2 minutes; on run 31's layout it had ended
INCONCLUSIVE after 1,085 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
   boxes, compared at their pins alone: 22

The project's checks
--------------------

The project's own checks (``make own-checks``, target by target) on the final DEF, its extraction and
the final netlist:

========================================== ============================================================
check                                      result
========================================== ============================================================
clock trees, SS / FF                       PASS: core_clk 334.9 / 219.5 ps insertion, 70.4 / 37.1 ps
                                           skew, one window with cfg_clk of 70.6 / 37.1 ps; rx_clk
                                           worst 208.2 / 145.0 ps; port registers within 15.6 ps of
                                           their clock's mean
Gray buses, SS and FF                      PASS, 8 buses: spread 43.5 ps and delay 164.7 ps at worst
                                           at SS
clock-gate enables, SS and FF              PASS: 1,004 enable pins; setup +150.3 ps at SS, hold +25.6
                                           ps at FF at worst
SLVT share, outline                        PASS: 12.37%; core 469.80 x 313.20 um
scan shift                                 PASS: 16 chains flushed through the final netlist
four-state reset run                       PASS (patched RTL): 455 samples of 15 outputs, none unknown
========================================== ============================================================

``make handoff`` and ``make views`` wrote the views committed at 58ba46a and 8a6c499: the abstract
and the pin order equal release 1.1's byte for byte, the functional timing models at SS, TT and FF
change with the ECO's cells, and the shift models at SS and FF are new.

