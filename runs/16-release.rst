Release 1.0
===========

Release 1.0 is the layout that ``make signoff SIGNOFF_FLAGS=--release`` built in a fresh clone of
commit 78326bd (RTL of df681dd), with nothing in its build folder, and judged in the same command
by the project's checks and by one whole ``signoff run signoff/iwf.toml --release``. The command
took 2 hours 59 minutes on this machine: 12 minutes from the sources to the final layout (eight
threads), 1 minute for the equivalence check of the final netlist, 35 minutes for the project's
checks, 3 minutes for the hand-off views and 2 hours 8 minutes for the sign-off command (``-j 12``).

From 2d25537, at which run ``15-signoff-record`` built its layout from the clock tree on, to
78326bd no RTL, constraint, flow script or setting changed: the commits between add the rebuilt
views, the records and documents, the ``equivalence-final`` target of ``make signoff`` and a
comment in the Makefile header. The layout came out the same: every flow figure, every report of
the project's checks, every sign-off figure (coverage aside, see below) and the views-compare table
below equal run 15's to the last digit, and the rebuilt LEF, timing models and pin order are byte
for byte the committed ones in ``views/``.

Flow
----

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -37.3 ps     -5.4 ps
clock tree                     +23.0 ps     +8.2 ps
global route                   +39.0 ps     +7.9 ps
final layout                                              6,742
============================== ============ ============= =========

Synthesis gave 169,927 cells, 46,233 registers and 73,793 um2 of cell area; the floorplan holds
169,905 cells on a die of 474.12 x 317.52 um and a core of 469.8 x 313.2 um.

Project checks
--------------

On the final layout and its SPEF (``make own-checks`` with the final files), and the final netlist
against the RTL:

.. code-block:: text

   equivalence-final: Verdict: EQUIVALENT (exit 0)
   clock-tree-report SS: PASS   core_clk insertion 321.2 ps, skew 33.9 ps, core+cfg window 45.9 ps,
                                rx_clk insertion 187.7 ps at worst, port registers within 14.4 ps
   clock-tree-report FF: PASS   core_clk insertion 221.9 ps, skew 27.6 ps, window 27.6 ps,
                                rx_clk insertion 135.5 ps, port registers within 9.7 ps
   gray-bus-report SS: PASS, 8 buses   spread 42.7 ps, delay 147.2 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 17.5 ps, delay 68.7 ps at worst
   PASS: SLVT share 6.78% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output

Hand-off
--------

``make handoff`` wrote into ``build/flow/handoff``:

======================== ==================================================================
view                     content
======================== ==================================================================
``iwf.gds``              the merged layout; the four memory macros have no layout in the kit,
                         so it holds their outlines only (``iwf_gds_empty_cells.txt``)
``iwf.lef``              abstract with pins and obstructions
``iwf_ss.lib``,          timing models of the block in functional mode, one session a corner
``iwf_tt.lib``,
``iwf_ff.lib``
``iwf.v``                gate-level netlist with scan
``iwf_max.spef``,        parasitics at the two extraction corners (the kit has one set of
``iwf_min.spef``         rules, so the two are the same)
``iwf_func.sdc``,        each mode's constraints as the block's interface, with their reasons
``iwf_shift.sdc``
``iwf_pins.csv``         pin order: each port's side, layer, position and interface
``clock_tree.rpt``,      clock-tree and Gray-bus reports at SS and FF
``gray_bus.rpt``
======================== ==================================================================

The sign-off's rebuilt check passed 5 of 5, and ``cmp`` finds the rebuilt LEF, models and pin order
equal to ``views/``. ``make views-compare`` on this layout printed the table of run
``15-signoff-record`` line for line: inputs within 9 ps of flat timing, clock-to-output within the
5% derate that the models' arcs leave out.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: iwf (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 5 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  bench        20 of 20 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  placement    4 of 4 items passed, 241 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  equiv        6 of 6 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 651 s
   PASS  crossings    10 of 10 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 1648 s
   PASS  macros       19 of 19 items passed, 2298 s
   PASS  power        8 of 8 items passed, 2425 s
   PASS  electrical   13 of 13 items passed, 2848 s
   PASS  parasitics   3 of 3 items passed, 2855 s
   PASS  slack        45 of 45 items passed, 2870 s
   PASS  corners      11 of 11 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  rtl          7 of 7 items passed, 3275 s
   PASS  ir           2 of 2 items passed, 3296 s
   PASS  exceptions   3 of 3 items passed, 6523 s
   PASS  constrained  19 of 19 items passed, 6525 s
   PASS  clocks       40 of 40 items passed, 6526 s
   PASS  sdc          25 of 25 items passed, 6527 s
   PASS  routing      5 of 5 items passed, 7663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iwf: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and nothing not run. The record check found each of the 18
figures of ``runs/signoff.csv`` equal to its recorded value. Figures from the report:

================================== =====================================
item                               release run
================================== =====================================
setup, func, SS / TT / FF          +46.4 / +226.4 / +278.4 ps
hold, func, SS / TT / FF           +23.7 / +14.7 / +7.2 ps
shift: setup SS, hold FF           +737.8 ps, +7.2 ps
removal, shift, SS / TT / FF       +93.4 / +57.6 / +39.0 ps
recovery, func, SS                 +548.8 ps
slew, worst, SS / TT / FF          258.4 / 194.8 / 179.5 ps, none over
capacitance, worst                 12.65 fF of 23.04
power, TT, workload                279.2 mW
static IR drop, VDD / VSS          1.31% / 1.33%
coverage, lines / branches         98.5% / 96.8% (the first bench alone)
mutants, all / control             27 of 30 / 16 of 20 (the first bench alone)
size                               169,640 of 340,000 cells
cell area, wire length             31,561 um2, 1,727,480 um
================================== =====================================

At a release the second bench (``[[extra_bench]]``) counts for neither coverage nor mutants, so
the coverage figures lie below run 15's 98.9% and 97.2%, which counted both benches.

The notes that the run printed bound what it judged, as in run 15: the four memories are black
boxes with no layout, taken as their LEF pins, and their timing views are typical only, so paths
that touch them, the power and the IR drop are estimates; the DRC deck ran on 308 of the die's
1,536 windows and left 130,552 markers in 15 rules that stock blocks break too; ASAP7 has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins; the RTL comparison rests 1,916
of its 144,283 compare points on 20,000 random cycles; the crossing check lists ``core_rst_n`` in
shift mode with its reason and does not verify it; power leaves out glitches.

Not run
-------

- The frame_wrap run (first frame pulse at frame 1023) is not in the sign-off's bench and was not
  part of this command. It was added after 78326bd and changes no design file; ``make frame-wrap``
  passes in both simulators on the same RTL, and CI runs it.
- The unit benches (``make unit``) are not part of ``make signoff``; they pass, eleven of eleven,
  with the ring read bench's reset connected after 78326bd.
- No [[fault]] is listed, so the faults check had nothing to plant.
