ECO of release 1.2 on release 1.1's routed layout
=================================================

Release 1.2 starts from release 1.1's final database, which ``make final`` builds from the frozen
RTL into ``build/flow``. Rebuilt from main in this run, its final DEF equals that of release 1.1's
release run (run ``24-release-1.1``) byte for byte. The ECO (``make eco-final`` at b652f4e, 8
threads, 12 minutes) then does, in ``build/eco``:

1. Synthesis of the patched RTL with release 1.1's settings: 155,644 cells and 46,265 registers,
   32 registers more than release 1.1 (eight in each buffer).
2. A comparison of release 1.1's synthesized netlist, the new one and the layout's netlist by
   the functions of their register and gate inputs (``flow/eco_cones.py``). 4,268 inputs differ,
   most of them the store words and ``read_data`` of the four buffers, whose load enables are
   multiplexers in front of each flop. These share nine enable nets, so the patch moves the loads
   of each old enable net onto the new one (928 store bits or 116 ``read_data`` bits each) and
   rewires the remaining 84 inputs (pointers, flush and acknowledge, slip, ``read_valid``).
3. The patch in the database (``flow/eco_patch.tcl``): 293 cells and registers copied in with
   their cones, 173 cells left without loads removed, and the four ``write_ack`` registers renamed
   to the new synthesis' names, because the equivalence checker pairs registers by name. The new
   registers hang on a nearby leaf of their clock and are stitched into their domain's chain, a
   synchronizer's new first stage followed by its own second stage. 455 spare cells are seeded in
   35 groups (``flow/spares.tcl``; specification, Floorplan and clock trees).
4. The new cells placed in free sites with every other cell locked, the touched nets' wires
   destroyed and routed again incrementally, fill, and extraction. No repair round was needed.

.. code-block:: text

   eco: before setup wns 71.3 tns 0.0, hold wns 9.6 tns 0.0
   eco: 293 cells and registers added, 84 register inputs rewired, 24 loads moved, 4 registers renamed
   eco: 173 cells without loads removed
   eco: 35 spare groups of 12 cells and a tie cell, 455 cells
   eco: patch, 748 cells new, resized or moved, 793 nets routed again
   eco: patch setup wns 34.3 tns 0.0, hold wns 9.6 tns 0.0

An earlier build of the patch missed setup by 222 ps on a lane's ``read_data`` inputs before its
repair round, and one round brought it to +17.4 ps. The build that was kept needs no repair round.
Its first equivalence check ended INCONCLUSIVE ("no relation
between the registers was found") after 1,068 s: the new synthesis names ``write_ack`` with another
cell tag, so no register pair matched there. With the four registers renamed it is EQUIVALENT in
89 s.

================================ ======================= =======================================
figure                           release 1.1             release 1.2 (this run)
================================ ======================= =======================================
setup at SS, sign-off            +76.3 ps                +40.9 ps (slack 45 of 45)
hold at FF, sign-off             +9.6 ps                 +9.6 ps
electrical                       passed                  13 of 13
``core_clk`` SS insertion, skew  337.0 ps, 70.8 ps       337.0 ps, 70.8 ps
``core_clk`` FF insertion, skew  220.7 ps, 36.8 ps       220.9 ps, 36.6 ps
``rx_clk`` worst insertion SS/FF 197.0 / 133.8 ps        207.9 / 144.8 ps
Gray bus spread, delay at SS     44.0 ps, 145.4 ps       42.9 ps, 164.2 ps
clock-gate enables SS / FF       +170.6 / +25.6 ps       +170.6 / +25.5 ps
SLVT share                       12.35%                  12.31%
================================ ======================= =======================================

Sign-off checks run on this layout with ``signoff/iwf-eco.toml``, each with ``--only`` and a
folder of its own: slack and electrical (PASS, 45 of 45 and 13 of 13, on the layout one build
before the last, which renamed four registers and moved no cell or wire); equiv, structure,
crossings, frozen, placement and routing (PASS, 44.6 minutes); power and ir (PASS, 8 of 8 and 2
of 2; drop 1.31% on VDD and 1.21% on VSS, at a stage 5 shuffle register file) with the goals,
whose standard-cell power goal passes at 88.54 mW against 90. The goals that need the bench's or
the layout's figures had none in that run and reported so. The power
check's instance table gives 165.9 mW from Liberty, 77.4 mW of it in the SRAMs, so 88.5 mW in the
standard cells (release 1.1: 88.4 mW), of which the spares draw 0.04 mW. In shift mode setup is
+153.6 ps at SS, hold +9.6 ps and removal +110.6 ps at FF. The frozen check keeps pins, pin order,
outline, placement, ports and clock tree, with the removed cells and the new and spare flops
excepted:

.. code-block:: text

   frozen: pins 0 changes, pin_order 0 changes, outline 0 changes, placement, ports, clock_tree pass
   cells_added 752, cells_removed 177, cells_resized 0, cells_moved 0, nets_rerouted 995

The four renamed registers count once as removed and once as added. The project checks pass on the
same layout: clock trees and Gray buses at SS and FF, clock-gate enables, SLVT share, outline, scan
shift through all 16 chains and the four-state reset run. The four-state reset run was run on the patched
RTL as well as on the frozen RTL and passes on both. The rebuilt abstract and pin order equal
release 1.1's byte for byte, and ``make equivalence-eco`` is EQUIVALENT.

Release 1.1 from main: ``make final RELEASE=1.1`` and ``make handoff RELEASE=1.1`` give an abstract,
three timing models and a pin order equal byte for byte to those committed at d6f7710.

Not run on this layout: the whole sign-off (gate-level runs, DRC, LVS, antenna, grid,
corners, parasitics, rebuilt, record), and with it any record of release 1.2's figures.
Release 1.0 was not rebuilt.
