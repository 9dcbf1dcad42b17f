Recorded sign-off stopped on a miswired pass-through
====================================================

The first recorded whole run was made on the layout of 2fce56d, built in a fresh clone, with the
views of b7ab085. After 27 minutes its gate-level simulation of the final netlist failed in every
bench run, from the third core cycle on:

.. code-block:: text

   FAIL  gatesim  12 of 24 items passed, 1140 s
         fail final/test=workload: ... ERROR at 3.293 ns, core cycle 3: dl_out is not dl_in of two
         cycles before: got ...77248000595fa24450, expected ...77248004595fa24450

Bits 37 and 42 of ``dl_out`` were wrong. In the final netlist the buffers that drive the port
``dl_out[42]`` hung on the output of ``dl_out[112]``'s register, and the D input of ``dl_out[37]``'s
register came from ``dl_stage[13]``. Run 11's layout, built without the chain ordering, had both
right. The chain ordering moved the pin where the ``scan_out`` path left the last flop's output
onto the new last flop, and the placement's port buffering and the repairs had made that pin a
buffer that also fed the last flop's functional loads. Five functional pins moved in all, and the
project's own checks could not see it: scan shift still flushed every chain, and the clock-tree,
Gray-bus and reset checks do not look at function.

The run was stopped there, since the equivalence check would fail too. The ordering now moves only
the branch that serves ``scan_out`` alone, and it compares the source of every functional input
pin and output port, through buffers and inverters with their parity, before and after; it stops
the flow on any difference. On run 11's tree the first version fails that comparison (five pins)
and the mended one passes. Run 15 is the layout built again from the clock tree on.

Passed before the stop: lock, rebuilt (5 of 5), size, bench (20 of 20), design, structure,
placement, coverage, grid, mutants and crossings. Nothing else had reported.
