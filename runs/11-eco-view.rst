The ECO's view of the layout, and where detailed routing lost setup
====================================================================

Run 10 ended with eight pins over the 320 ps slew limit at SS that the ECO had read as clean, and
with detailed routing 145 ps worse than global routing. Both came from the ECO's view of the
design, not from the layout. Run 11 is the whole flow of 932b57f from synthesis (build folder
``flow11``) with the fixes below, judged by the flow's own figures and by sessions of the sign-off
command's extraction.

Slew
----

The 320 ps limit is the libraries' ``default_max_transition``, at SS and at FF. The ECO had stated
it again with ``set_max_transition``, which changed nothing. Seven of the eight pins lie on one
net of the ``test_mode`` tree (``net3872``, from ``rebuffer3888``). The functional constraints hold
``test_mode`` at 0, and the router's timer then takes the whole tree as constant: it gives the
driver no slew at all and leaves the net out of repair and out of the electrical report. The
sign-off reads every net, since the tree switches in test. On run 10's routed database, with the
same parasitics:

.. code-block:: text

   test_mode held at 0   rebuffer3888/Y slew 0.0 ps     rebuffer3891/A 94.8 ps    no violation
   test_mode free        rebuffer3888/Y slew 331.2 ps   rebuffer3891/A 349.3 ps   9 pins over 320 ps

The eighth pin (``pass_through.dl_stage[178]/D``, 324 ps in sign-off) lies on a net that the
router's own extraction read at 12.2 fF and the sign-off's at 13.4 fF. The sign-off extracts with
the open extractor on the final DEF, with each cut's resistance set. Over all 224,792 nets of run
10 the router's extraction read 8% more capacitance in all than the sign-off's, and 14% more on the
median net (the sign-off's figure was 0.77 to 0.94 of the router's from the 10th to the 90th
percentile), and the open extractor run on the same DEF gave the sign-off's SPEF to the last digit.

The ECO now writes a DEF of its current state and reads the open extractor's SPEF at every round,
and the final stage does the same for the hand-off parasitics and the project's checks. Electrical
repair runs with ``test_mode`` free, and so does the ECO's electrical report. In run 11 the ECO
found and repaired five slew violations (six cells resized, five buffers) and its report was empty.

Detailed routing
----------------

The −133.4 ps that run 10's ECO read before its first round was not on the rotators. It was the
ECO's own shift-mode budget for ``cfg_rst_n`` to ``s_axil_bvalid`` (680 ps for the path), which the
ECO applied first, so no stage before it had seen that budget:

.. code-block:: text

   cfg_rst_n (in) ... _258534_/Y (AND2x2_ASAP7_75t_L) ... s_axil_bvalid (out)   813.4 arrival
   1710.0 max_delay, -1030.0 output external delay                               680.0 required
   -133.4 slack (VIOLATED)

Without those two lines, the same routed database and SPEF read +11.1 ps, against +11.7 ps at
global route. The first ECO round then changed 10,490 cells to meet that budget, and that repair
moved the stage 5 rotators' local tree to the −43.2 ps that the second round recovered. The budgets
now stand in the clock-tree hook, next to the constraints that it reads again, so the tree and
global-route repairs meet them on estimates. The rotators' multipliers get 20 ps of setup margin in
those two repairs, and the ECO repairs to zero.

Hold margin
-----------

The hold margin before routing went from 15 ps to 5 ps. Run 10's flow had read hold 3.5 ps better
than the sign-off at FF, on the router's extraction, which the ECO no longer uses.

Figures
-------

============================== ================== ==================
stage (flow, slow corner)      run 10             run 11
============================== ================== ==================
placement, ideal clocks        −37.3 ps           −37.3 ps
clock tree                     +13.7 ps           +27.3 ps
global route                   +11.7 ps           +65.9 ps
routed, extracted              −133.4 ps (budget) +77.3 ps
ECO                            3 rounds, −0.6 ps  1 round, +77.3 ps
cells changed by the ECO       10,490 + 2,637     13
hold cells in the final layout 24,903             14,193
hold, flow, fast corner        +11.2 ps           +6.7 ps
============================== ================== ==================

Run 11 was not judged whole. ``signoff run --only slack,electrical`` on it (37 minutes at ``-j 6``)
found no slew, capacitance or fanout miss at any corner in either mode; its one electrical failure
was the stale pending row for slew. Setup was met with +77.5 ps at func SS, but shift-mode removal
missed at SS:

.. code-block:: text

   FAIL  slack  removal/shift/SS: -0.001521 ns (at least 0), cfg_rst_n to
                timing_reset.meta_n$_DFF_PN0_/RESETN; 2 of 14 endpoints miss
   removal/shift/TT +2.7 ps, removal/shift/FF +6.7 ps; run 10 had read +49.9 / +42.2 / +39.4 ps

The setup margin had sized the ``cfg_rst_n`` buffer chain up to SLVT ``BUFx6f`` cells for its
shift-mode output budget, and nothing in the flow's constraints asks for a minimum there: the
functional mode checks no removal on reset inputs. In shift, ``cfg_rst_n`` counts from the
``cfg_clk`` mean arrival (258 ps at SS), while its synchronizer for the timing input is clocked by
a ``core_clk`` leaf at 329 ps. The clock-tree hook now bounds that path from below (80 ps, to which
the timer adds the flop's removal time), so the repairs before routing and the ECO keep it.
