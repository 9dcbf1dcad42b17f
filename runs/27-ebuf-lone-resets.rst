Elastic buffer resets of one side alone, failing on the frozen RTL
==================================================================

The header of ``lane_ebuf`` says that both pointers are zero before either side moves again,
whatever the order and length of the two resets. The buffer's unit bench has two reset kinds that
the top never applies on its own and that ``make unit`` did not run: kind 3, one side reset alone
(``+kinds=01000``), and kind 4, one side reset twice, or each side once, within about 40 read cycles
(``+kinds=10000``). Commit 8f6044f adds both to ``tb/unit/runs.txt``. ``make unit`` at that commit,
on the frozen RTL, gives:

=========================== =========================== ===========================
run                         Verilator                   simulator (four states)
=========================== =========================== ===========================
``ebuf_tb +kinds=01000``    FAIL, 24 errors             FAIL, 14 errors
``ebuf_tb +kinds=10000``    FAIL, 215 errors            FAIL, 202 errors
the eleven released runs    pass                        pass
=========================== =========================== ===========================

.. code-block:: text

   ebuf_tb +kinds=01000 (Verilator)
   ERROR at 39801.920 ns, case 1: entry 6312 read after entry 6319
   ebuf_tb +kinds=10000 (simulator)
   ERROR at 16874.424 ns, case 0: entry 2635 read after entry 2640
   ERROR at 16874.424 ns, case 0: entry 2635, written at 16773.820 ns, read after the read side's reset at 16865.012 ns

Both are faults of the handshake, not of the bench. With the write side reset alone, the write
pointer is zeroed by the reset in the same cycle as the flush request is raised, and the two cross
through different synchronizers. When the request resolves one read cycle later than the pointer,
the read side sees a pointer that has gone back to zero while it still reads, and takes the entry at
its own pointer again (``entry 6312 read after entry 6319``). With two resets of one side close
together, the second flush ends on the acknowledge of the first, which is still high on the other
side's synchronizer, so one side moves again before the other has zeroed its pointer, and old entries
are read after the reset.

A lane that relocks while the core resets reaches the same sequence at the top, so this is a fault
of the released block. These two runs are the reason for the change to the frozen RTL that release
1.2 carries as an ECO (specification, RTL freeze). After the change, the same runs pass in both
simulators (run ``28-ebuf-handshake``).
