Shift-mode removal bound on the configuration domain
=====================================================

Run ``20-gated-record`` missed shift-mode removal by 2.9 ps at FF on ``cfg_rst_n`` into
``cfg_reset.meta_n`` and ``hold_n``. The flow bounded the paths of the reset inputs into the
``core_clk`` registers' reset pins only; at 063ea31 it bounds those into the ``cfg_clk`` registers'
too (``SHIFT_REMOVAL_CLOCKS``), which only moves the repairs from the clock tree on. ``make final``
built the layout from synthesis (eight threads) in a folder of its own. It is the layout that main
builds for release 1.1.

Flow
----

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -39.0 ps     -6.1 ps
clock tree                     +29.1 ps     +7.8 ps
global route                   +46.1 ps     +7.7 ps       8,605
routed, ECO (one round)        +55.6 ps     +7.9 ps       8,605
============================== ============ ============= =========

Checks
------

``signoff run --only slack`` on this layout: PASS, 45 of 45 items. Worst slack from its timing
tables:

============ ==================== ========== ============ ============
mode, corner setup                hold       recovery     removal
============ ==================== ========== ============ ============
func SS      +56.0 ps             +21.2 ps   +333.8 ps
func TT      +217.3 ps            +11.4 ps   +535.9 ps
func FF      +270.0 ps            +7.4 ps    +647.3 ps
shift SS     +126.9 ps (output)   +21.2 ps   +1,535.9 ps  +203.2 ps
shift TT     +251.8 ps (output)   +11.4 ps   +1,778.0 ps  +137.8 ps
shift FF     +308.1 ps (output)   +7.4 ps    +1,907.8 ps  +102.8 ps
============ ==================== ========== ============ ============

The project's checks on its final layout and SPEF:

.. code-block:: text

   clock-tree-report SS: PASS   core_clk insertion 333.3 ps, skew 57.5 ps, core+cfg window 57.5 ps,
                                rx_clk insertion 211.8 ps at worst, port registers within 17.9 ps
   clock-tree-report FF: PASS   core_clk insertion 235.7 ps, skew 39.3 ps, window 39.3 ps,
                                rx_clk insertion 150.8 ps, port registers within 10.7 ps
   gray-bus-report SS: PASS, 8 buses   spread 40.0 ps, delay 139.5 ps at worst
   gray-bus-report FF: PASS, 8 buses   spread 16.9 ps, delay 65.8 ps at worst
   gate-enable-report SS: PASS  worst setup +185.5 ps (clockgate$_294)
   gate-enable-report FF: PASS  worst hold +55.6 ps (clockgate$_437)
   equivalence-final: Verdict: EQUIVALENT (exit 0), with the hints of synthesis
   scan-shift: PASS, 16 chains flushed
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output
   PASS: SLVT share 7.22% against a limit of 28%

``make handoff`` and ``make views`` wrote the views committed at aa1c46b; the abstract and the pin
order equal run 20's. The rest of the sign-off (power, routing, DRC, LVS, the constraint audits and
the function and logic checks) was not run on this layout: run 20 judged the layout before this one
flow change.
