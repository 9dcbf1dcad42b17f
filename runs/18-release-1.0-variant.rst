Release 1.0 built from main
===========================

``make final RELEASE=1.0`` builds release 1.0's layout into ``build/flow-1.0``: synthesis without
inferred clock gates, the floorplan sized from that netlist, and every later stage with release
1.0's settings (the tree's cells without a skew bound, SRAM clock pins on the nearest register
leaf, the shift-mode removal bound on ``cfg_rst_n`` alone). It ran three times with eight threads, from
an empty build folder each time:

* at b6d1c3a, the first commit with the ``RELEASE`` variable;
* at 37d77e3, with every flow change of release 1.1 in place (the synthesis settings line of the
  stamps changed, so the run started again at synthesis);
* at 3915975, after the shift-mode removal bound of release 1.1 (063ea31) changed the code path
  that release 1.0 also takes, into a folder of its own.

All three runs were compared with the build of run ``17-release-repeat`` (commit 07bcf23, which built
the layout of run ``16-release``), file by file:

.. code-block:: text

   same synth/iwf.v
   same floorplan.def
   same placed.def
   same cts.def
   same global_route.def
   same final.def
   same final.v
   final_max.spef, final_min.spef: same but for the date line
   final.gds: the layouts compare equal (KLayout's LayoutDiff, the first two runs); the files
              differ in their time stamps only (the third run's GDS was not compared)

The flow figures are therefore run ``16-release``'s:

Synthesis gave 169,927 cells, 46,233 registers, 73,793 um2.

============================== ============ ============= =========
stage (flow, slow corner)      setup WNS    hold WNS      hold cells
============================== ============ ============= =========
placement, ideal clocks        -37.3 ps     -5.4 ps
clock tree                     +23.0 ps     +8.2 ps       4,875
global route                   +39.0 ps     +7.9 ps
routed, ECO (one round)        +45.2 ps     +7.2 ps       6,742
============================== ============ ============= =========

Not run here: the project's checks, the hand-off and the sign-off command on this build. They judge
the same files that run ``16-release`` judged.
