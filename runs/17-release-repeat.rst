Release 1.0 repeated at 07bcf23
===============================

Run ``16-release`` judged the layout of commit 78326bd. The commits after it change the first
bench (the frame_wrap run), the ring read unit bench, make targets and documents, and no RTL,
constraint, flow script or setting. To judge the commit that carries the release declaration as a
whole, ``make signoff SIGNOFF_FLAGS=--release`` was run again in a fresh clone of commit 07bcf23, on
a machine whose build folders were empty, with the same thread counts (eight for the flow, four for
the project's checks, ``-j 12`` for the sign-off command). It took 4 hours 6 minutes (14,773 s):
20 minutes to the final layout and its equivalence check, 53 minutes for the project's checks and
the hand-off, and 2 hours 52 minutes for the sign-off command, whose constraint audits and routing
tiles ran slower on this machine than in run ``16-release``.

Result
------

.. code-block:: text

   equivalence-final: Verdict: EQUIVALENT (exit 0)
   clock-tree-report SS: PASS
   clock-tree-report FF: PASS
   gray-bus-report SS: PASS, 8 buses
   gray-bus-report FF: PASS, 8 buses
   PASS: SLVT share 6.78% against a limit of 28%
   PASS: outline 469.80 x 313.20 um core, aspect within 1% of 1.5, long edges north and south
   scan-shift: PASS, 16 chains flushed
   reset-x: PASS, 455 samples of 15 outputs, no unknown control output

   signoff 1.6d: iwf (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  size         2 of 2 items passed, 123 s
   PASS  bench        20 of 20 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 233 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  crossings    10 of 10 items passed, 791 s
   PASS  grid         7 of 7 items passed, 1792 s
   PASS  gatesim      24 of 24 items passed, 1929 s
   PASS  lvs          7 of 7 items passed, 3128 s
   PASS  macros       19 of 19 items passed, 3537 s
   PASS  electrical   13 of 13 items passed, 3827 s
   PASS  parasitics   3 of 3 items passed, 3841 s
   PASS  slack        45 of 45 items passed, 3861 s
   PASS  corners      11 of 11 items passed, 3861 s
   PASS  power        8 of 8 items passed, 4280 s
   PASS  drc          3 of 3 items passed, 4288 s
   PASS  rtl          7 of 7 items passed, 4440 s
   PASS  ir           2 of 2 items passed, 5071 s
   PASS  exceptions   3 of 3 items passed, 8809 s
   PASS  constrained  19 of 19 items passed, 8810 s
   PASS  clocks       40 of 40 items passed, 8811 s
   PASS  sdc          25 of 25 items passed, 8812 s
   PASS  routing      5 of 5 items passed, 10313 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS iwf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock line is paraphrased here, without its path: the fresh clone stood in a folder with no copy
of the locked limits beside it, so the command had nothing to compare and said so. ``signoff run
--only lock`` on a checkout of the same commit with the locked copy beside it passed 2 of 2; run
``16-release`` also passed it inside the whole run. The report gives ``release: true`` and nothing
not run.

Every figure equals run ``16-release``'s: the flow's placement (-37.3 ps setup, -5.4 ps hold,
185,694 cells) and ECO (+45.2 ps setup and +7.2 ps hold before and after its one round, which
changed 15 cells and routed 29 nets again); setup +46.4 / +226.4 / +278.4 ps and hold +23.7 / +14.7
/ +7.2 ps at SS / TT / FF in both modes; shift setup +737.8 ps, output setup +79.9 ps and removal
+93.4 / +57.6 / +39.0 ps; slew 258.4 / 194.8 / 179.5 ps at worst; capacitance 12.65 fF; power 279.2
mW; IR drop 1.33% at worst; coverage 98.5% of lines and 96.8% of branches; mutants 27 of 30 and 16
of 20; wire length 1,727,484 um; 6,742 hold cells (4,875 and 1,867 in the two repairs); the
clock-tree and Gray-bus tables line for line. The rebuilt LEF, the three timing models and the pin
order equal ``views/`` byte for byte (``cmp`` and the rebuilt check).

Not run
-------

- ``make frame-wrap`` and ``make unit`` are not part of ``make signoff``; CI ran both on a clean
  clone of the same commit on this machine, with an empty home folder, and passed (2,323 s for the
  whole of ``make ci``).
