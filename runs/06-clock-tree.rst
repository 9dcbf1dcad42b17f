Clock trees at the real clock
=============================

The placed block (185,594 cells, 46,255 registers, 22 SRAMs) was given its clock trees with the
tree builder, judged first by the builder's own latency estimate at SS with clock wires estimated
on M5, then by the timer on the global routes. The core clock enters at the south edge centre and
reaches 40,303 sinks, of which the farthest lie about 540 um away in the north corners.

What set the insertion
----------------------

The first tree, of LVT ``BUFx12``, was 11 levels deep and 411 to 439 ps at SS by the builder's
estimate. Its latest path showed two things. Long trunk wires were driven by cells that a larger
buffer would drive faster, and three levels near the leaves were stubs with one load each, which
the builder had added to wait for the gated branches. The 30 clock gates of the FFT and the ring
read are ``ICGx1`` cells in the wrapper, and the builder reached them at about 215 ps, so every
gated branch carried a weak gate and four more levels below it, and the rest of the tree was
padded to match.

Each setting below was tried on the same placement, one change at a time.

======================================================== ================ ============
tree                                                     core_clk (ps)    cfg_clk (ps)
======================================================== ================ ============
LVT ``BUFx12``, skew bound of 40 ps                      411.5 to 438.9   237 to 244
SLVT ``BUFx12``, ``BUFx24`` root                         355.1 to 377.4   212 to 215
SLVT ``BUFx12``, ``BUFx16f`` and ``BUFx24``              346.0 to 366.6   190 to 194
the same, clock gates resized to ``ICGx5`` SLVT          335.1 to 352.9   191 to 194
the same, without the skew bound                         315.7 to 333.9   199 to 203
======================================================== ================ ============

The skew bound of 40 ps made the builder hold back 52 ps for routing, which it spent as extra
delay on every branch. Without the bound the tree came out 19 ps shorter with a skew of 18 ps,
so the last row is kept. The SLVT clock cells are about 1,300 of 200,000 cells, and the gates keep
their function, so only their size changes in the netlist.

SRAMs and cfg_clk
-----------------

The SRAM clock pins are taken off their nets while the tree is built, so that the builder does not
give them a tree of their own. Afterwards each SRAM gets its own leaf buffer beside its clock pins,
fed from the net that feeds the nearest register leaf of the same clock (gated or not), of the
same size as that leaf. Hung directly on a register leaf 20 to 40 um away, a register file's clock
pin had come 130 ps after the leaf's registers in the placement estimate.

``cfg_clk`` has 748 sinks and a tree of five levels, which put its mean arrival 119 ps ahead of
``core_clk`` at SS and 83 ps at FF. It now repeats the first buffers of the core trunk toward the
configuration registers, each copy beside its original and of its size, ahead of its own tree. The
flow tries the count that the stage delay suggests and one either side:

================ ============================== ==============================
trunk copies     core mean less cfg mean, SS    core mean less cfg mean, FF
================ ============================== ==============================
none             119.4 ps                       83.1 ps
2 (kept)         23.9 ps                        5.2 ps
3                -25.8 ps                       -34.2 ps
4                -104.6 ps                      -99.4 ps
================ ============================== ==============================

Timing repair after the tree
----------------------------

The constraints are read again once the tree stands, so that the port budgets count from its mean
arrival. To repair shift-mode hold together with the functional paths, ``scan_en`` is left free in
the flow's session. In the first run that also timed ``scan_en`` at the functional period with 40%
of it spent at the port, and all 44,353 scan enable pins failed setup (worst -272.7 ps), while
hold repair with a margin of 20 ps used 20,432 buffers. The flow now leaves the setup of paths from
``scan_en`` to the shift mode, whose period is 4 ns, lets hold repair use the ``HB`` delay cells
and keeps a hold margin of 15 ps.

================================= ================== ==================
after the tree, both corners      first run          kept
================================= ================== ==================
setup WNS                         -272.7 ps          +15.6 ps
hold WNS (margin 20, then 15 ps)  +1.3 ps            +15.0 ps
hold buffers                      20,432             9,913
utilization after repair          not measured       54.9%
================================= ================== ==================

On the global routes (SS, routed parasitics from the router's estimate) the registers of
``core_clk`` arrive between 305.9 and 345.2 ps (mean 320.8) and those of ``cfg_clk`` between 296.2
and 311.0 ps, so the registers of both clocks lie within 49 ps. The SRAM clock pins arrive later
than the registers, at 335 to 369 ps by their late arrival, the register files behind the FFT's
clock gates last. The project's clock-tree report at this stage estimates clock wires with the
platform's figure of 51 ohm/um against 19 for M5, and reads 392.8 to 488.6 ps for ``core_clk``
(skew 95.8 ps) and a window of 103.4 ps, so it fails here. The routed figures with extracted
parasitics are in the record of the first full run. The Gray-bus report at this stage passes at
SS, with spreads of 20.7 to 37.4 ps and 96 to 141 ps from source to synchronizer.

Not checked here: the FF corner on the global routes (the timer's session read only SS), and
hold and skew with extracted parasitics.
