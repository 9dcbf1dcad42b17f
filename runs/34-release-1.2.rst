Release 1.2
===========

Release 1.2 is the layout that ``make signoff SIGNOFF_FLAGS=--release`` built in a fresh clone of
commit 7bf2fd0, with nothing in its build folder, and judged in the same command by the project's
checks and by one whole ``signoff run signoff/iwf-eco.toml -j 12 -D flow=build/eco --release``. The
command took 4 hours 6 minutes on this machine (10:25 to 14:31): 21 minutes from the sources to
release 1.1's final layout (eight threads), 28 minutes for the patched RTL's synthesis and the ECO,
2 minutes for the equivalence check of the ECO's final netlist, 27 minutes for the project's checks
(four at a time, with a views-compare beside them), 6 minutes for the hand-off views and 2 hours 40
minutes for the sign-off command, whose constraint checks ended last (9,627 s in; the routing
check at 8,196 s).

From 0f8de45, at which run ``32-proved-eco`` built its layout, to 7bf2fd0 no RTL, patch,
constraint, flow script or setting changed. The layout came out the same: the base layout's final
DEF, the ECO's final DEF and its final netlist equal run 32's byte for byte (its extraction differs
only in the date line), the project's check reports equal run 32's, and the rebuilt LEF, five timing
models and pin order are byte for byte the committed ones in ``views/`` (the rebuilt check, 7 of 7).
The ECO stage printed the same lines as in run 32, from ``eco_cones: 51709 other inputs proved
equal, 0 not proved`` to ``eco: round 3 setup wns 10.2 tns 0.0, hold wns 9.6 tns 0.0``.

Verdict
-------

SIGNOFF PASS. What the command printed, shortened (times are seconds from its start):

.. code-block:: text

   signoff 1.6d: iwf-eco (block, asap7)
   N/A   lock         there is no lock folder beside the clone, so nothing was compared
   PASS  rebuilt      7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 140 s
           note: the design has 155826 of the 340000 cells planned
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 150 s
   PASS  design       14 of 14 items passed, 239 s
   PASS  structure    7 of 7 items passed, 276 s
   PASS  placement    4 of 4 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 653 s
   PASS  equiv        6 of 6 items passed, 1029 s
   PASS  frozen       7 of 7 items passed, 1437 s
           note: placement: frozen.except allows 2429 changes
           note: clock_tree: frozen.except allows 75 changes
   PASS  lvs          7 of 7 items passed, 2340 s
   PASS  grid         7 of 7 items passed, 3120 s
   PASS  gatesim      24 of 24 items passed, 3253 s
   PASS  power        8 of 8 items passed, 3537 s
   PASS  crossings    12 of 12 items passed, 3819 s
   PASS  macros       19 of 19 items passed, 3856 s
   PASS  electrical   13 of 13 items passed, 3869 s
   PASS  parasitics   3 of 3 items passed, 3877 s
   PASS  slack        45 of 45 items passed, 3902 s
   PASS  corners      11 of 11 items passed, 3902 s
   PASS  ir           2 of 2 items passed, 4392 s
   PASS  drc          3 of 3 items passed, 4543 s
   PASS  rtl          7 of 7 items passed, 4614 s
           note: not a full proof: 1923 of 144411 compare points rest on 20000 random cycles
   PASS  routing      5 of 5 items passed, 8196 s
   PASS  exceptions   3 of 3 items passed, 9619 s
   PASS  clocks       40 of 40 items passed, 9624 s
   PASS  constrained  19 of 19 items passed, 9625 s
   PASS  sdc          25 of 25 items passed, 9627 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS iwf-eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check has nothing to compare in a clone. On the project's checkout at 7945fb3, whose
limits, benches and cases are those of 7bf2fd0, ``signoff run signoff/iwf-eco.toml --only lock``
(an output folder of its own) passed 1 of 1.

The record check compared the run's figures with ``runs/signoff.csv``, written by run
``33-release-1.2-record``, and passed 21 of 21. Of the run's 133 figures, all but four equal run
33's: the RTL simulation's time, and lines, branches and control mutants, which a release counts by
the design's own bench alone (98.5%, 96.8% and 90%, against 98.9%, 97.5% and 95% with every bench in
the record run).

Figures
-------

From the sign-off's report of this run:

.. code-block:: text

   setup/func/SS     +10.2 ps  lanes[0].writer.pending_word[3][7] to lanes[0].writer.written_index[122]
   hold/func         +24.8 / +16.3 / +9.6 ps at SS / TT / FF
   setup/shift/SS    +33.8 ps  scan_en to lanes[2].writer.written_index[67]/SE (FF +1,168.0 ps)
   output_setup/shift/SS +151.5 ps  core_rst_n to m_axis_tvalid
   removal/shift     +231.7 / +156.7 / +111.5 ps at SS / TT / FF
   power             260.0 mW at TT on the workload: standard cells 88.58 mW, macros 171.37 mW
   ir                VDD 1.31%, VSS 1.21% (at most 3), fed at the 44 pin shapes of each rail on M7
   electrical        0 pins over; worst slew 313.2 ps at SS (limit 320), an input of eco_cell_264469;
                     worst load 17.59 fF at FF (limit 23.04); fanout limited by neither Liberty nor the SDC
   clocks            clock slew 56.8 ps of 60 at TT; port registers within 17.4 ps of core_clk's mean at SS
   drc               258 rules on 308 of 1,536 windows, 0 markers in the judged rules
   lvs, routing      0 opens, 0 shorts, 0 nets above M7
   size              155,826 logic cells of 340,000; 156,086 synthesized cells, 46,265 registers

Flow and project checks
-----------------------

.. code-block:: text

   eco_cones: 51709 other inputs proved equal, 0 not proved
   eco_cones: build 4: 1819 constants and layout nets taken in place of copies, 2 newly proved, 0 not proved
   eco: round 3 setup wns 10.2 tns 0.0, hold wns 9.6 tns 0.0
   equivalence-eco: Verdict: EQUIVALENT (exit 0), scan_en held at 0, 22 boxes compared at their pins
   clock-tree-report SS: PASS   core_clk insertion 334.9 ps, skew 70.4 ps, core+cfg window 70.6 ps,
                                rx_clk insertion 208.2 ps at worst, port registers within 15.6 ps
   clock-tree-report FF: PASS   core_clk insertion 219.5 ps, skew 37.1 ps, window 37.1 ps,
                                rx_clk insertion 145.0 ps, port registers within 14.9 ps
   gray-bus-report SS: PASS, 8 buses   spread 43.5 ps, delay 164.7 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 17.8 ps, delay 76.5 ps at worst
   gate-enable-report SS / FF: PASS  worst setup +150.3 ps, worst hold +25.6 ps
   PASS: SLVT share 12.37% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output

The final layout holds 8,924 hold cells, twelve fewer than release 1.1's 8,936; which of the ECO's
removed cells they were was not traced.

Views compared with flat timing
-------------------------------

``make views-compare`` (four threads) on the hand-off of run ``32-proved-eco``'s layout in the
project's build folder, whose timing models, netlist and parasitics this run rebuilt byte for byte
(the extraction but for its date line), in ps from the clock edge at the block's pin, without
uncertainty:

.. code-block:: text

   port                 clock     figure    model SS   flat SS    diff  model FF   flat FF    diff
   lane0_data[0]        rx_clk0   setup         32.5      32.5     0.0      -8.2      -8.3     0.1
   lane0_data[0]        rx_clk0   hold          46.7      47.6    -0.9      50.6      51.1    -0.5
   lane1_header[1]      rx_clk1   setup         34.4      34.8    -0.4      -9.8      -9.6    -0.2
   lane1_header[1]      rx_clk1   hold          38.9      39.2    -0.3      55.7      55.8    -0.1
   lane3_valid          rx_clk3   setup        109.6     110.0    -0.4      12.4      12.6    -0.2
   lane3_valid          rx_clk3   hold         -14.6     -14.4    -0.2      39.8      39.9    -0.1
   m_axis_tready        core_clk  setup        -11.3     -11.0    -0.3     -46.5     -46.4    -0.1
   m_axis_tready        core_clk  hold         186.2     186.4    -0.2     147.4     147.5    -0.1
   m_axis_tdata[0]      core_clk  c2q_max      456.2     478.7   -22.5     280.5     294.2   -13.7
   m_axis_tdata[0]      core_clk  c2q_min      432.5     411.0    21.5     268.6     255.3    13.3
   m_axis_tvalid        core_clk  c2q_max      589.3     614.7   -25.4     367.2     382.9   -15.7
   m_axis_tvalid        core_clk  c2q_min      400.2     380.2    20.0     260.8     248.0    12.8
   s_axil_awvalid       cfg_clk   setup         -4.0      -7.5     3.5     -47.0     -50.5     3.5
   s_axil_awvalid       cfg_clk   hold         122.9     128.9    -6.0     131.6     135.6    -4.0
   s_axil_wdata[31]     cfg_clk   setup        -64.1     -66.3     2.2     -82.6     -84.9     2.3
   s_axil_wdata[31]     cfg_clk   hold         170.8     175.2    -4.4     137.5     140.9    -3.4
   s_axil_rdata[0]      cfg_clk   c2q_max      581.6     610.5   -28.9     342.8     359.8   -17.0
   s_axil_rdata[0]      cfg_clk   c2q_min      552.1     524.4    27.7     332.3     315.9    16.4
   s_axil_arready       cfg_clk   c2q_max      644.4     676.3   -31.9     384.1     403.2   -19.1
   s_axil_arready       cfg_clk   c2q_min      488.2     463.6    24.6     300.0     285.1    14.9
   tu_frame_pulse       core_clk  setup        -40.7     -41.4     0.7     -26.4     -27.9     1.5
   tu_frame_pulse       core_clk  hold         136.4     138.7    -2.3      90.3      92.0    -1.7
   tu_frame_number[9]   core_clk  setup        -65.9     -65.6    -0.3     -34.8     -35.4     0.6
   tu_frame_number[9]   core_clk  hold         178.8     180.2    -1.4     109.6     110.8    -1.2
   dl_in[0]             core_clk  setup        -14.5     -15.1     0.6     -44.7     -45.4     0.7
   dl_in[0]             core_clk  hold         122.8     124.2    -1.4     109.4     110.4    -1.0
   dl_in[263]           core_clk  setup        -21.9     -22.1     0.2     -54.0     -54.3     0.3
   dl_in[263]           core_clk  hold         144.9     146.8    -1.9     118.6     119.5    -0.9
   dl_out[0]            core_clk  c2q_max      532.3     558.9   -26.6     317.3     333.1   -15.8
   dl_out[0]            core_clk  c2q_min      496.9     472.4    24.5     303.1     288.1    15.0
   dl_out[263]          core_clk  c2q_max      512.7     538.0   -25.3     312.5     327.9   -15.4
   dl_out[263]          core_clk  c2q_min      476.8     452.8    24.0     298.7     283.8    14.9

The inputs' setup and hold agree with flat timing within 6 ps; where the few picoseconds come from
was not traced. Clock-to-output differs by the 5% derate on cells that the models' arcs leave out:
the latest reads 14 to 32 ps early and the earliest 13 to 28 ps late, as with release 1.1's models.

What stays open
---------------

* ``core_clk`` at SS keeps 9.6 ps of its 80 ps skew limit and 15.1 ps of its 350 ps insertion limit.
* ``scan_en`` meets its shift-mode setup by 33.8 ps at SS through a buffer chain that no stage of the
  flow repairs.
* The worst slew, 313.2 ps at SS, is 6.8 ps inside Liberty's limit.
* ``flow/eco_patch.tcl``'s header comment names only the elastic buffer's handshake.
