Whole sign-off of the routed layout
===================================

The sign-off command ran whole (``-j 12``) on the routed layout of commit e55a5fb, whose RTL is that
of e166f4e. This is the first whole run in which the design description names every RTL file, so
the bench, mutants, coverage, gate simulation, the RTL comparison, power and IR drop all ran.

Verdicts
--------

.. code-block:: text

   PASS  lock, design (14 of 14), bench (19 of 19), placement, grid, equiv, mutants, macros,
         parasitics, corners, lvs
   OPEN  size         fail cells: 1.6948e+05 cells (at most 1.5e+05), buffers and ties aside
   FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over; worst load_slew35081/A 0.383 ns
   FAIL  slack        45 of 48 items passed (only the three stale pending rows)
   FAIL  drc          3 of 4 items passed (only the stale pending row)
         note: the deck ran on 308 of the die's 1536 windows
         note: 128795 markers lie in 16 rules that stock blocks break too, and are not judged

Every other FAIL line was a pending row under which nothing failed any more: structure (the scan
inputs), coverage, crossings (the reset of the AXI4-Lite handshakes), gatesim, power, ir, rtl and
the three shift-mode slack rows. So the fixes of the first whole run hold, and sign-off now
reads setup, hold and removal met in both modes at SS, TT and FF.

The run was stopped after 118 minutes, when all of the above had reported and only the
constraint audits of the two modes at SS were still running (54 and 43 minutes into them, on one
core each). Routing, clocks, the constraint checks (sdc, constrained, exceptions), levels, goals and
faults did not report in this run.

Coverage, mutants and DRC
-------------------------

Coverage reached 98.4% of lines and 96.8% of branches with the design's own bench, against 90%.
Mutants passed both draws, with ten survivors, which the next commits answer with better tests
where a test can see them.

DRC finished all 308 windows in 50 minutes on 12 cores, and no marker fell in a rule beyond those
of stock blocks. The rule classes that the first run's 20 windows showed (GCUT.AUX.1, M4.W.5,
M4.S.2, M2.A.1, M3.A.1, M5.W.5 and V1.M2.EN.2) were traced in the window files of this run. They
stand in straight columns along the 0.6 um margin around each window, where a cell that the cut
crosses keeps its gate-cut or metal shape whole but loses the shapes beside it, or on the edges of
the SRAMs' M4 pins. The command counts markers in neither place, so no cell or wire of the layout
was found to break those rules.

Slew
----

The slew misses were one net, driven by ``rebuffer3930`` to ``load_slew35081/A`` and
``_256802_/B3``, at 370 to 383 ps against 320. The flow read the same net at 384 to 397 ps with its
own parasitics but reported nothing, because neither the libraries nor the constraints state a slew
limit. The ECO now sets the sign-off's 320 ps before its repair.

Run 09 is recorded in the table with the layout's own figures, since the run did not end with a
report.
