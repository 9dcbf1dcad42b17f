Recorded whole sign-off of release 1.1's layout
===============================================

The layout is trial 6 of run ``19-clock-gating-trials``: ``make final`` (eight threads) at 0d98374
built it in ``build/flow``, first in another folder and then again from placement in ``build/flow``
with the same figures. The commits after it up to 37d77e3 add the sign-off goal, the
specification's gating plan and the hand-off views, and change no input of the layout. On this
layout the project's checks ran, ``make handoff`` and ``make views`` wrote the views committed at
37d77e3, and at that commit the sign-off command ran whole with ``--record`` (``signoff run
signoff/iwf.toml -j 12 --record``, started by hand in the checkout rather than through ``make
signoff``, whose earlier parts had run already). It did not finish (Verdict).

Verdict
-------

None. The run judged 29 checks, the last of them 1 hour 47 minutes in, and then its routing check
stopped with
``OSError: [Errno 28] No space left on device``: the trial layouts of this job (run
``19-clock-gating-trials``) had filled the build disk. The command printed no verdict line and
wrote neither ``report.json`` nor ``runs/signoff.csv``, which still holds release 1.0's record.
What it printed:

.. code-block:: text

   N/A   frozen        the configuration freezes nothing
   PASS  rebuilt       5 of 5      PASS  lock          3 of 3      PASS  size         2 of 2
   PASS  design       14 of 14     N/A   antenna       the kit has no antenna rules
   PASS  bench        20 of 20     PASS  structure     7 of 7      PASS  placement    4 of 4
   PASS  coverage      3 of 3      PASS  grid          7 of 7      PASS  equiv        6 of 6
   PASS  mutants       2 of 2      PASS  lvs           7 of 7      PASS  gatesim     24 of 24
   PASS  electrical   13 of 13     PASS  parasitics    3 of 3      FAIL  slack       44 of 45
   PASS  corners      11 of 11     PASS  crossings    10 of 10     PASS  power        8 of 8
   PASS  macros       19 of 19     PASS  drc           3 of 3      PASS  ir           2 of 2
   PASS  rtl           7 of 7      PASS  exceptions    3 of 3      PASS  constrained 19 of 19
   PASS  clocks       40 of 40     PASS  sdc          25 of 25
   not reached: routing (crashed), goals, levels, faults, record

   size: the design has 156513 of the 340000 cells planned
   coverage: lines 98.5% by the design's own bench alone
   mutants: all, 90.0% by the design's own bench alone
   rtl: not a full proof: 1908 of 144283 compare points rest on 20000 random cycles
   slack: fail removal/shift/FF: -0.002909 ns, cfg_rst_n to cfg_reset.meta_n$_DFF_PN0_/RESETN;
          2 of 14 endpoints miss, by 0.005471 ns in all

The goal ``standard_cell_power_mw`` misses as well: the power check gave 95.70 mW of standard cells
(below) against 90. It stands in ``signoff/pending``, so it would have left the run open.

Flow
----

Synthesis gave 156,755 cells, 46,233 registers, 72,429 um2, 1,337 gates.

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -39.0 ps     -6.1 ps
clock tree                     +27.7 ps     +7.8 ps       4,490
global route                   +38.9 ps     +7.6 ps       8,583
routed, ECO (one round)        +48.6 ps     +7.8 ps       8,583
============================== ============ ============= =========

Project checks
--------------

On the final layout and its SPEF (``make own-checks`` with the final files), and the placed and
final netlists against the RTL:

.. code-block:: text

   equivalence (placed):  Verdict: EQUIVALENT (exit 0), with the hints of synthesis
   equivalence-final:     Verdict: EQUIVALENT (exit 0), with the hints of synthesis
   clock-tree-report SS: PASS   core_clk insertion 332.0 ps, skew 54.8 ps, core+cfg window 54.8 ps,
                                rx_clk insertion 212.0 ps at worst, port registers within 18.9 ps
   clock-tree-report FF: PASS   core_clk insertion 234.7 ps, skew 39.2 ps, window 39.2 ps,
                                rx_clk insertion 150.7 ps, port registers within 10.5 ps
   gray-bus-report SS: PASS, 8 buses   spread 40.0 ps, delay 139.4 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 16.9 ps, delay 65.7 ps at worst
   gate-enable-report SS: PASS  1,367 enable pins, 1,337 on inferred gates; worst setup +173.1 ps
                                (clockgate$_213, from lanes[1].writer.sample_slot[1])
   gate-enable-report FF: PASS  worst hold +62.5 ps (clockgate$_437, from m_axis_tready)
   PASS: SLVT share 6.83% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed (746 to 3,666 flops a chain, no mismatch)
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output
   floorplan check: PASS (0 faults); scan_en reaches 46,203 flops over 2,400 leaf nets

Sign-off timing
---------------

Worst slack by check, from the sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``):

============ ==================== ========== ============ ============
mode, corner setup                hold       recovery     removal
============ ==================== ========== ============ ============
func SS      +48.6 ps             +23.0 ps   +325.7 ps
func TT      +222.0 ps            +14.4 ps   +531.0 ps
func FF      +273.5 ps            +7.8 ps    +646.4 ps
shift SS     +90.1 ps (output)    +23.0 ps   +1,529.0 ps  +14.3 ps
shift TT     +256.3 ps (output)   +14.4 ps   +1,773.7 ps  +1.7 ps
shift FF     +351.2 ps (output)   +7.8 ps    +1,904.6 ps  **-2.9 ps**
============ ==================== ========== ============ ============

The miss is ``cfg_rst_n`` into ``cfg_reset.meta_n`` and ``hold_n`` (5.5 ps over two endpoints):
in shift the reset synchronizers pass the input straight through, the input counts from the
``cfg_clk`` mean arrival, and these two flops' clock comes later than the mean. The flow bounded
only the paths of the reset inputs into ``core_clk`` registers; since 063ea31 it bounds those into
``cfg_clk`` registers too, and run ``21-removal-bound`` meets removal on its layout.

Power
-----

Standard-cell power at TT on the bench workload (sign-off ``power``, its table per instance summed
by class; release 1.0 from run ``17-release-repeat``, whose figures equal run ``16-release``'s):

========================== ============= =============
class (mW)                 release 1.0   this run
========================== ============= =============
registers                  56.01         43.75
clock tree buffers         26.53         25.79
other logic                24.48         23.51
clock gates                0.08          2.01
hold cells                 0.66          0.65
standard cells             107.76        95.70
SRAMs, Liberty part        77.40         77.37
========================== ============= =============

The 90 mW goal misses by 5.7 mW and stands in ``signoff/pending`` (run ``19-clock-gating-trials``
has the attempts). Static IR drop: 1.31% on VDD and 1.21% on VSS.

Before and after
----------------

============================== ================== ==================
                               release 1.0        release 1.1
============================== ================== ==================
clock gates (inferred, RTL's)  0, 30              1,337, 30
registers behind them          0, 18,952          14,694, 18,952
cells, synthesis               169,927            156,755
cell area, synthesis           73,793 um2         72,429 um2
hold cells, final              6,742              8,583
setup, func SS / shift SS      +46.4 / +79.9 ps   +48.6 / +90.1 ps
hold, func FF / shift FF       +7.2 / +7.2 ps     +7.8 / +7.8 ps
============================== ================== ==================
