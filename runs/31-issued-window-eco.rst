ECO of the issued-window change and scan enable timing
=====================================================

Release 1.2's RTL now carries two patches, the elastic buffers' flush handshake and the issued
windows (specification, RTL freeze), and ``make final`` carries both into release 1.1's routed
layout in one ECO stage. This run builds that layout and judges it with ``--only`` runs of the sign-off
command and with the project's checks. The layout was built at commit b6a7714's flow and settings
(the ECO margin and the except list of that commit), from the RTL and patches of commit 72bdfca.

Result
------

The layout is not good yet. Its final netlist differs from the synthesized netlist of the patched
RTL in 257 registers, so the ECO stage has to be mended before a whole sign-off is worth running.

========================================== ============================================================
check                                      result
========================================== ============================================================
``make unit``, second bench, coverage,     pass on the patched RTL (13 of 13 unit runs in both
mutants                                    simulators; the second bench's nine runs; coverage 98.5% of
                                           lines and 96.8% of branches; mutants 27 of 30 and 19 of 20)
synthesis of the patched RTL               156,108 cells, 46,265 registers (155,644 and 46,265 with
                                           the elastic buffer's patch alone)
ECO stage                                  5,276 register and gate inputs differ, 1,084 rewired, 2,066
                                           cells copied, 2,452 dead cells swept, 32 new registers;
                                           setup -595.6 ps after the patch, -29.4, +9.2 and +10.4 ps
                                           after three repair rounds (the flow's extraction); hold
                                           +9.6 ps
frozen (7 items)                           PASS: 2,966 cells added, 2,456 removed, 137 resized, 13
                                           moved, 9,100 nets rerouted
structure, placement, crossings            PASS
rebuilt (7 items)                          PASS against views made from this layout, which are not
                                           committed
equiv                                      **FAIL**: 257 of 46,299 registers' next states differ from
                                           the synthesized netlist, bits 15 to 30 of
                                           ``written_index`` of every carrier
``make equivalence-eco``                   **INCONCLUSIVE** (budget spent at 1,085 s; with the
                                           elastic buffer's patch alone it was EQUIVALENT)
clock trees, SS / FF                       PASS: core_clk 333.7 / 218.2 ps insertion, 69.7 / 36.1 ps
                                           skew, one window of 69.7 ps with cfg_clk at SS; rx_clk
                                           worst 207.9 / 144.8 ps
Gray buses, SS                             PASS: spread 43.1 ps, delay 164.1 ps at worst
clock-gate enables                         PASS at SS
========================================== ============================================================

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 881 s
           fail registers: 257 of 46299 registers' next states differ from the synthesised netlist:
                lanes[0].writer.written_index[107], lanes[0].writer.written_index[108], ...
   PASS  frozen       7 of 7 items passed, 736 s
           note: placement: frozen.except allows 2469 changes

Cause, as far as it is known. The failing bits are the upper 16 of each carrier's 31-bit written
index, whose reset the patch moves from the writer's reset to the core reset alone. The ECO stage
rewired the D inputs of all 496 written-index flops, and the lower 15 bits of each compare equal,
so the copied cones of the upper bits still read a net of the old netlist that the new netlist
builds differently. The stage takes a layout net in place of a new one when the two agree on 4,096
random patterns, and uniform patterns almost never carry into bit 15 of a counter (one pattern in
32,768), so a net without the carry passes for one with it. A trial build with the patterns drawn
in eight groups, each with its own chance of a one (0.008 to 0.992), left 103 registers that
differ (the upper written-index bits again, and a lane's ``slip_toggle``), so no choice of
patterns settles it: each net that the stage reuses or replaces needs a proof of equality, not a
match on patterns. The trial's change is not kept.

A first build of the same ECO repaired setup to 0 ps, as the elastic buffer's ECO had. The flow
read +0.4 ps and the sign-off's slack check -1.0 ps, on ``core_reset.sync_n`` to a written-index
flop (one endpoint of 98,340). The repair rounds now aim at +10 ps. Timing repair widened 13 cells
that the legalizer then placed again, the core reset synchronizer's output flop among them; they
stand in the frozen set's exceptions, which ``flow/frozen_except.py`` writes from the ECO's
removed list and the two layouts.

Scan enable. With case analysis 1 on ``scan_en`` in shift and 0 in functional mode, no path from
``scan_en`` is timed in either mode. Shift constraints that hold only ``test_mode``, with a copy of
the budget from ``core_clk`` and one from each ``rx_clk`` and false paths that keep each copy to its
own domain, were tried. A timing run of the project on the elastic buffer's ECO layout timed all
47,274 SE and clock-gate test pins with them (setup +45.3 ps and hold +146.4 ps at worst, the port
reaching its pins in 249.5 to 2,112.3 ps at SS), and the sign-off's crossings check passed. The
early sign-off of the placed layout then failed its constrained check in the shift mode:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 1611 s
           fail crossings/shift: core_clk to rx_clk0, rx_clk1 to rx_clk0, rx_clk2 to rx_clk0 and 1 more:
                no bound on the paths to clockgate$_911/SE, clockgate$_912/SE and 1309 more; ...

The false paths from one clock's copy of ``scan_en`` to another domain override the crossing bound
that the check asks for. The change is taken back, and ``scan_en`` stays untimed.

Not run: the sign-off's slack and electrical checks on the final build of this layout had not
ended, and gatesim, DRC, LVS, grid, corners, parasitics, power, IR drop, sdc, clocks, constrained,
exceptions and the record were not run on it. Scan shift and the four-state reset run
were started on this layout and had not ended.
