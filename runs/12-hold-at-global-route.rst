Hold repair left to global route (trial, stopped)
=================================================

After run 11 the final layout still held 14,193 hold cells. Each was classified by the endpoint
that its chain serves, and by the hold slack that endpoint would have without the chain (its
slack less the chain's delay), at each corner in a session of its own on the sign-off's
extraction:

=========== ========= ====== ========== ========= ======= ==================
group       endpoints cells  SS and FF  FF only   SS only neither corner
=========== ========= ====== ========== ========= ======= ==================
scan SI     5,542     8,156  0          1,843     0       6,313
SRAM input  4,240     4,474  2          4,422     0       50
flop D      649       1,456  228        153       79      996
other       181       239    8          31        0       200
=========== ========= ====== ========== ========= ======= ==================

The same count on run 10 (24,903 cells, 15 ps margin) had put 15,034 of its 16,667 scan cells
under "neither corner": there the margin had bought them. In run 11 about 7,500 cells still serve
endpoints that meet hold without them. On run 11's final layout the placement and global-route
estimates put the capture clock 26 to 45 ps later than the extraction did, and the hold slack of
an endpoint scattered about 5 ps either way, so the repairs before routing answer misses that the
routed layout does not have.

Run 12 (build folder ``iwf-wt-hold``, not committed) tried to leave hold to the global-route and
ECO repairs, with no hold repair after the clock tree and a margin of 0. After the tree it read
hold at -59.2 ps (TNS -31.2 ns) on placement estimates, and global route then inserted 12,070 hold
cells (197 more came with the tree's setup repair), hardly fewer than run 11's 14,193 in all. It
was stopped there; the global-route estimate is no nearer the extraction than the tree's.

The scan group is the one with a structural cause: run 13 orders the chains by clock leaf.
