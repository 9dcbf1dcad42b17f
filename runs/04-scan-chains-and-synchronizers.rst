Scan chains through synchronizers
=================================

The floorplan check of the first placement with stitched chains failed:

.. code-block:: text

   check_floorplan: FAIL chain 5: does not reach scan_out[5] (3318 flops walked)
   check_floorplan: FAIL 3660 scan flops are on no chain

The walk stopped at ``lanes[3].buffer.write_state_to_read.stage[1]``, a synchronizer's first
stage. Stitching by location had hung the scan input of a distant flop on that stage's output,
and the placer had then buffered the net with a large clock inverter (``CKINVDCx20``) that the
check did not follow. The chain itself was whole, but the synchronizer's first stage now drove a
buffer tree to a far corner, which a synchronizer must not do.

Two changes followed. The stitch now keeps a synchronizer's first stage and its own second stage
next to each other in the chain, so the first stage's output gains only the second stage's scan
input; this also keeps every chain from ending on a first stage. The nets between the two stages
are then kept from buffering (150 nets in four lanes and the reset synchronizers). The check now
follows every buffer and inverter, clock cells and hold buffers included.

================================== =========== ==========
figure                             before      after
================================== =========== ==========
chains walked to their output      15 of 16    16 of 16
scan flops on no chain             3,660       0
buffered synchronizer stage nets   some        none
================================== =========== ==========
