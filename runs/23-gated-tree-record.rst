Recorded whole sign-off of the tree trials' layout
==================================================

The layout is the one that trial T1 of run ``22-tree-trials`` led to: one clock gate for each
enable of 8 bits or more, and each gated branch a tree of its own whose cells, roots too, are sized
by load. ``make final`` (eight threads) built it at bb65a04 in a fresh clone, with nothing in its
build folder. The commits after it change no input of the layout: c2aecb3 takes out the pin hook,
which had moved nothing in the saved database (run ``22-tree-trials``), and the rest add views,
records and documents. On this layout the project's checks ran, ``make handoff`` and ``make views``
wrote the views committed at fa67766, and the sign-off command ran whole with ``--record``
(``signoff run signoff/iwf.toml -j 12 -D flow=build/flow --record``, started by hand in the clone
with the views of fa67766 and no pending row, rather than through ``make signoff``, whose earlier
parts had run already).

Verdict
-------

SIGNOFF PASS, in 2 hours 1 minute on this machine (``-j 12``; the routing check ended last, 7,260 s
in). With ``--record`` the record check compares nothing and writes the run's 19 figures to
``runs/signoff.csv``, committed with this record. What the command printed, shortened, with the lock line paraphrased:

.. code-block:: text

   N/A   lock          (the clone has no lock folder beside it), so nothing was compared
   N/A   frozen        the configuration freezes nothing
   PASS  rebuilt       5 of 5      PASS  size          2 of 2      N/A   antenna  the kit has no antenna rules
   PASS  bench        20 of 20     PASS  structure     7 of 7      PASS  design  14 of 14
   PASS  placement     4 of 4      PASS  coverage      3 of 3      PASS  equiv    6 of 6
   PASS  crossings    10 of 10     PASS  mutants       2 of 2      PASS  gatesim 24 of 24
   PASS  lvs           7 of 7      PASS  grid          7 of 7      PASS  macros  19 of 19
   PASS  power         8 of 8      PASS  electrical   13 of 13     PASS  parasitics 3 of 3
   PASS  slack        45 of 45     PASS  corners      11 of 11     PASS  ir       2 of 2
   PASS  drc           3 of 3      PASS  rtl           7 of 7      PASS  exceptions 3 of 3
   PASS  constrained  19 of 19     PASS  clocks       40 of 40     PASS  sdc     25 of 25
   PASS  routing       5 of 5      PASS  goals         6 of 6
   N/A   levels        no macro is a hardened block with a gds and no netlist
   N/A   faults        no [[fault]] is listed for this run
   N/A   record        19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iwf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   size: the design has 155089 of the 340000 cells planned
   coverage: lines 98.5%, branches 96.8% by the design's own bench alone
   mutants: all 90.0%, control 80.0% by the design's own bench alone
   rtl: not a full proof: 1923 of 144283 compare points rest on 20000 random cycles
   figures: synth_cells=155247 cell_area_um2=30098 wire_length_um=1.6184e+06 power_mw=259.75
            setup_slack_ns=0.076341 hold_slack_ns=0.009591 standard_cell_power_mw=88.38

This is a recorded run, not a release run: a release run is ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone, with the record compared, and has not been made on
this layout. The lock check had nothing to compare in the clone; ``signoff run --only lock`` in the
checkout, at 7444569, passed 3 of 3.

Flow
----

Synthesis gave 155,269 cells, 46,233 registers, 72,228 um2 and 1,004 clock gates (974 inferred, 30
of the RTL), 8 to 16 register bits behind each inferred gate. The placed design holds 169,017
cells (28,826 um2 with scan flops, 4.2% SLVT).

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -92.4 ps     -6.5 ps
clock tree                                                5,168
global route                                              8,604
routed, before the ECO         +71.3 ps     +4.1 ps
routed, ECO (one round)        +71.3 ps     +9.6 ps       8,936
============================== ============ ============= =========

The flow's log gives no worst slack after the clock tree and after global route in a form that
this record reads; their repairs ended with no negative slack (``tns`` 0 at both). The ECO round
moved seven synchronizers' second stages beside their first, buffered three inputs at their pins
and touched 421 cells in all.

The tree builder's own estimate at SS for ``core_clk``: 302.5 to 332.2 ps, skew 29.6 ps, largest
slew at a register 49.9 ps, 83,051 um of wire. The routed tree has 2,589 buffers (1,489 BUFx4f,
435 BUFx6f, 284 BUFx12, 227 BUFx8, 150 BUFx16f, 4 BUFx24) against release 1.0's 1,765; 986 of the
1,004 gates drive a root buffer of their own branch, 829 of those roots BUFx4f, and 30 gates were
resized to ``ICGx5_ASAP7_75t_SL`` after the tree.

Project checks
--------------

On the final layout and its SPEF (``make own-checks`` targets with the final files), and the final
netlist against the RTL:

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

Slack
-----

Worst slack from the sign-off's timing tables (slack check, 45 of 45 items passed):

============ ============================ ========== ============ ============
mode, corner setup                        hold       recovery     removal
============ ============================ ========== ============ ============
func SS      +76.3 ps                     +24.8 ps   +398.7 ps
func TT      +210.1 ps                    +16.3 ps   +576.7 ps
func FF      +250.1 ps                    +9.6 ps    +675.7 ps
shift SS     +163.1 ps (output),          +24.8 ps   +1,543.8 ps  +227.5 ps
             +720.4 ps between registers
shift TT     +306.1 ps (output)           +16.3 ps   +1,789.0 ps  +160.4 ps
shift FF     +386.5 ps (output)           +9.6 ps    +1,921.7 ps  +110.4 ps
============ ============================ ========== ============ ============

In shift mode the output setup to ``m_axis_tvalid`` binds at every corner; release 1.0's binding
shift path was the output setup to ``scan_out`` (+79.9 ps at SS).

Power
-----

Sign-off ``power`` at TT on the bench workload, per instance (``power/instances.tsv`` of the run),
summed by class: cells of flops and latches are registers, ICG cells gates, instances the tree
builder named (``clkbuf*``, ``clkload*``) and the SRAM clock buffers the clock trees, instances
named ``hold*`` hold cells, and the rest logic.

=================== ============== ==============
class               release 1.1    release 1.0
                    (mW)           (mW, run 16)
=================== ============== ==============
registers           43.74          56.0
logic               24.40          25.1
clock trees         18.46          26.6
clock gates         1.16
hold cells          0.62
standard cells      88.38          107.8
SRAMs, Liberty      77.37          77.4
=================== ============== ==============

The sign-off adds the specification's IR-analysis figures of the SRAMs (94 mW in all) to their
instances, so ``macro_power_mw`` is 171.4 mW and the goal ``standard_cell_power_mw``
(``power_mw`` less ``macro_power_mw``) is 88.4 mW against 90. The static drop is 1.31% on VDD and
1.21% on VSS.

Against trial T1 (90.02 mW; clock trees 21.35 mW, gates 1.32 mW) the standard cells fell by
1.6 mW, most of it in the trees, whose roots are now sized by load. T1's split came from a script
that did not survive the machine's shutdown, so the comparison by class is approximate; the totals
are the sign-off's.
