Release 1.1
===========

Release 1.1 is the layout that ``make signoff SIGNOFF_FLAGS=--release`` built in a fresh clone of
commit d6f7710, with nothing in its build folder, and judged in the same command by the project's
checks and by one whole ``signoff run signoff/iwf.toml -j 12 --release``. The command took 4 hours
11 minutes on this machine, with other runs beside it (runs ``25-release-1.0-views`` and
``26-pin-hold-trial``, and a views-compare): 19 minutes from the sources to the final layout (eight
threads), 2 minutes for the equivalence check of the final netlist, 62 minutes for the project's
checks, 2 minutes for the hand-off views and 2 hours 46 minutes for the sign-off command, whose
routing check ended last (9,964 s in, against 7,260 s in run ``23-gated-tree-record`` on a machine
with nothing else running).

From bb65a04, at which run ``23-gated-tree-record`` built its layout, to d6f7710 no RTL, constraint,
flow script or setting changed: c2aecb3 takes out the pin hook that had moved nothing, and the rest
add views, records and documents. The layout came out the same: every flow figure, every report of
the project's checks and every one of the sign-off's 19 recorded figures equal run 23's to the last
digit, and the rebuilt LEF, timing models and pin order are byte for byte the committed ones in
``views/`` (the rebuilt check, 5 of 5).

Verdict
-------

SIGNOFF PASS. What the command printed, shortened, with the lock line paraphrased (times are
seconds from its start):

.. code-block:: text

   signoff 1.6d: iwf (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (the clone has no lock folder beside it), so nothing was compared
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  size         2 of 2 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 129 s
   PASS  design       14 of 14 items passed, 176 s
   PASS  structure    7 of 7 items passed, 197 s
   PASS  placement    4 of 4 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 661 s
   PASS  crossings    10 of 10 items passed, 711 s
   PASS  lvs          7 of 7 items passed, 1475 s
   PASS  gatesim      24 of 24 items passed, 2020 s
   PASS  power        8 of 8 items passed, 2546 s
   PASS  grid         7 of 7 items passed, 2760 s
   PASS  macros       19 of 19 items passed, 3229 s
   PASS  electrical   13 of 13 items passed, 3268 s
   PASS  parasitics   3 of 3 items passed, 3279 s
   PASS  slack        45 of 45 items passed, 3300 s
   PASS  corners      11 of 11 items passed, 3301 s
   PASS  ir           2 of 2 items passed, 3603 s
   PASS  drc          3 of 3 items passed, 4110 s
   PASS  rtl          7 of 7 items passed, 4379 s
   PASS  exceptions   3 of 3 items passed, 7981 s
   PASS  constrained  19 of 19 items passed, 7984 s
   PASS  clocks       40 of 40 items passed, 7984 s
   PASS  sdc          25 of 25 items passed, 7986 s
   PASS  routing      5 of 5 items passed, 9964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_carriers=16 bench_fft_cycles_per_symbol=4096 bench_symbol_latency_cycles=4637
     synth_cells=1.5525e+05 die_area_um2=1.5054e+05 core_area_um2=1.4714e+05 cell_area_um2=30098
     wire_length_um=1.6184e+06 power_mw=259.75 period_ns=0.941 setup_slack_ns=0.076341
     hold_slack_ns=0.009591 timed_endpoints=1.9746e+05 exceptions=20 excepted_endpoints=2772
     max_delays_ns=11.796 fft_samples_per_cycle=4 symbol_latency_at_16_carriers_cycles=4637
     standard_cell_power_mw=88.38
   SIGNOFF PASS iwf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check has nothing to compare in a clone. On the project's checkout at the same commit,
``signoff run signoff/iwf.toml --only lock`` (an output folder of its own) passed 3 of 3: the
limits, the benches and their cases equal the locked ones.

The record check compared the run's figures with ``runs/signoff.csv``, written by run
``23-gated-tree-record``, and passed 21 of 21; each figure printed above equals the recorded one.

Flow and project checks
-----------------------

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -92.4 ps     -6.5 ps
clock tree                     +27.4 ps     +7.4 ps
global route                   +56.2 ps     +9.2 ps       8,604
routed, ECO (one round)        +71.3 ps     +9.6 ps       8,936
============================== ============ ============= =========

.. code-block:: text

   equivalence-final: Verdict: EQUIVALENT (exit 0), with the hints of synthesis
   clock-tree-report SS: PASS   core_clk insertion 337.0 ps, skew 70.8 ps, core+cfg window 73.7 ps,
                                rx_clk insertion 197.0 ps at worst, port registers within 15.8 ps
   clock-tree-report FF: PASS   core_clk insertion 220.7 ps, skew 36.8 ps, window 36.8 ps,
                                rx_clk insertion 133.8 ps, port registers within 12.3 ps
   gray-bus-report SS: PASS, 8 buses   spread 44.0 ps, delay 145.4 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 18.9 ps, delay 68.5 ps at worst
   gate-enable-report SS: PASS  1,004 enable pins; worst setup +170.6 ps (clockgate$_470,
                                from lanes[2].writer.lane_ok)
   gate-enable-report FF: PASS  worst hold +25.6 ps (clockgate$_298, from m_axis_tready)
   PASS: SLVT share 12.35% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output

The slack, power, clock and Gray-bus tables of run ``23-gated-tree-record`` hold for this layout
unchanged.

Views compared with flat timing
-------------------------------

``make views-compare`` on a copy of this run's hand-off models, netlist and parasitics (two threads),
in ps from the clock edge at the block's pin, without uncertainty:

.. code-block:: text

   port                 clock     figure    model SS   flat SS    diff  model FF   flat FF    diff
   lane0_data[0]        rx_clk0   setup         32.5      32.5     0.0      -8.2      -8.3     0.1
   lane0_data[0]        rx_clk0   hold          46.7      47.5    -0.8      50.6      51.1    -0.5
   lane1_header[1]      rx_clk1   setup         36.3      36.7    -0.4      -8.8      -8.7    -0.1
   lane1_header[1]      rx_clk1   hold          36.9      37.1    -0.2      54.7      54.9    -0.2
   lane3_valid          rx_clk3   setup        110.2     110.6    -0.4      12.9      13.1    -0.2
   lane3_valid          rx_clk3   hold         -15.4     -15.2    -0.2      39.3      39.3     0.0
   m_axis_tready        core_clk  setup        -11.7     -11.3    -0.4     -47.0     -46.9    -0.1
   m_axis_tready        core_clk  hold         188.3     188.5    -0.2     149.3     149.4    -0.1
   m_axis_tdata[0]      core_clk  c2q_max      458.3     481.0   -22.7     282.4     296.2   -13.8
   m_axis_tdata[0]      core_clk  c2q_min      434.7     413.0    21.7     270.5     257.1    13.4
   m_axis_tvalid        core_clk  c2q_max      586.0     611.3   -25.3     366.5     382.1   -15.6
   m_axis_tvalid        core_clk  c2q_min      392.9     373.2    19.7     258.3     245.6    12.7
   s_axil_awvalid       cfg_clk   setup         -2.3      -5.8     3.5     -45.7     -49.2     3.5
   s_axil_awvalid       cfg_clk   hold          99.3     105.3    -6.0     119.1     123.1    -4.0
   s_axil_wdata[31]     cfg_clk   setup        -62.3     -64.6     2.3     -81.3     -83.7     2.4
   s_axil_wdata[31]     cfg_clk   hold         169.2     173.6    -4.4     136.2     139.6    -3.4
   s_axil_rdata[0]      cfg_clk   c2q_max      580.6     609.5   -28.9     341.9     359.0   -17.1
   s_axil_rdata[0]      cfg_clk   c2q_min      551.0     523.3    27.7     331.4     315.1    16.3
   s_axil_arready       cfg_clk   c2q_max      643.2     675.0   -31.8     383.2     402.2   -19.0
   s_axil_arready       cfg_clk   c2q_min      465.8     442.4    23.4     289.1     274.7    14.4
   tu_frame_pulse       core_clk  setup        -41.4     -42.1     0.7     -27.3     -28.8     1.5
   tu_frame_pulse       core_clk  hold         137.3     139.6    -2.3      91.5      93.1    -1.6
   tu_frame_number[9]   core_clk  setup        -66.6     -66.3    -0.3     -35.9     -36.5     0.6
   tu_frame_number[9]   core_clk  hold         179.9     181.3    -1.4     110.9     112.1    -1.2
   dl_in[0]             core_clk  setup        -15.8     -16.4     0.6     -46.1     -46.7     0.6
   dl_in[0]             core_clk  hold         124.2     125.6    -1.4     110.9     111.9    -1.0
   dl_in[263]           core_clk  setup        -23.1     -23.2     0.1     -55.3     -55.6     0.3
   dl_in[263]           core_clk  hold         146.1     148.0    -1.9     120.0     121.0    -1.0
   dl_out[0]            core_clk  c2q_max      533.2     559.9   -26.7     318.6     334.4   -15.8
   dl_out[0]            core_clk  c2q_min      497.7     473.2    24.5     304.4     289.3    15.1
   dl_out[263]          core_clk  c2q_max      514.1     539.5   -25.4     313.9     329.4   -15.5
   dl_out[263]          core_clk  c2q_min      478.2     454.1    24.1     300.1     285.2    14.9

The inputs' setup and hold agree with flat timing within 6 ps; where the few picoseconds come from
was not traced. Clock-to-output differs by the 5% derate on cells that the models' arcs leave out:
the latest reads 14 to 32 ps early and the earliest 13 to 28 ps late.

What stays open
---------------

* The pins stand within release 1.0's pin regions, but 935 of 1,107 are not at release 1.0's
  positions (integration notes, Release 1.1). Run ``26-pin-hold-trial`` shows a hold that works;
  it makes a new layout.
* ``core_clk`` at SS keeps 9.2 ps of its 80 ps skew limit and 13.0 ps of its 350 ps insertion limit.
