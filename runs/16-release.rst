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

The table, in ps from the clock edge at the block's pin, without uncertainty:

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

The inputs' setup and hold agree within 9 ps, the models being written from the same netlist,
parasitics and budgets; where the few picoseconds come from was not traced.
Clock-to-output differs by the 5% derate on cells, which the models' arcs leave out: the latest
reads 15 to 35 ps early and the earliest 11 to 32 ps late. The integration notes ask the chip to
derate the block's cells as its own.

Clock-tree and Gray-bus reports
-------------------------------

Excerpts of the project's reports on the final SPEF (``make own-checks``), as in
``views/clock_and_gray_reports.txt``. Latency at each sink, midway between early and late arrival,
in ps; limits 80 ps of skew within each clock and in the core and configuration window, 350 ps of
insertion for ``core_clk`` and the lane clocks.

.. code-block:: text

   SS
   clock       sinks macros      min     mean      max     skew  insertion result
   cfg_clk       748      0    275.3    277.1    279.7      4.5          -   PASS
   core_clk    40311     22    287.3    299.7    321.2     33.9      321.2   PASS
   rx_clk0      1299      0    136.9    139.8    141.3      4.4      141.3   PASS
   rx_clk1      1299      0    117.1    119.3    122.8      5.7      122.8   PASS
   rx_clk2      1299      0    150.8    159.3    163.9     13.1      163.9   PASS
   rx_clk3      1299      0    182.4    184.8    187.7      5.3      187.7   PASS
   One window for core_clk and cfg_clk: 41059 sinks within 45.9 ps, limit 80 ps, PASS

   FF
   clock       sinks macros      min     mean      max     skew  insertion result
   cfg_clk       748      0    204.0    206.0    208.6      4.6          -   PASS
   core_clk    40311     22    194.3    207.2    221.9     27.6      221.9   PASS
   rx_clk0      1299      0     92.0     93.6     95.3      3.2       95.3   PASS
   rx_clk1      1299      0     75.3     77.5     84.0      8.7       84.0   PASS
   rx_clk2      1299      0     97.0    107.5    111.3     14.3      111.3   PASS
   rx_clk3      1299      0    126.0    128.5    135.5      9.5      135.5   PASS
   One window for core_clk and cfg_clk: 41059 sinks within 27.6 ps, limit 80 ps, PASS

Gray-coded pointers of the elastic buffers, in ps; limits 250 ps of spread and 700 ps from the
source to the first synchronizer flop:

.. code-block:: text

   SS
   bus                                          bits     spread      delay  result
   lanes[0].buffer read pointer                    4       30.2      135.4  PASS
   lanes[0].buffer write pointer                   4       35.5      133.8  PASS
   lanes[1].buffer read pointer                    4       22.4      106.4  PASS
   lanes[1].buffer write pointer                   4       42.7      147.2  PASS
   lanes[2].buffer read pointer                    4       23.3      102.8  PASS
   lanes[2].buffer write pointer                   4       30.6      133.8  PASS
   lanes[3].buffer read pointer                    4       22.9      102.4  PASS
   lanes[3].buffer write pointer                   4       31.3      132.4  PASS

   FF
   bus                                          bits     spread      delay  result
   lanes[0].buffer read pointer                    4       12.8       64.2  PASS
   lanes[0].buffer write pointer                   4       14.2       62.5  PASS
   lanes[1].buffer read pointer                    4        9.0       49.6  PASS
   lanes[1].buffer write pointer                   4       17.5       68.7  PASS
   lanes[2].buffer read pointer                    4        8.5       47.9  PASS
   lanes[2].buffer write pointer                   4       12.3       62.6  PASS
   lanes[3].buffer read pointer                    4        9.4       48.7  PASS
   lanes[3].buffer write pointer                   4       12.8       61.7  PASS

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
