Release 1.0 rebuilt from main, views compared
=============================================

``make final RELEASE=1.0`` (eight threads) built release 1.0's layout from main at d6f7710 into an
empty ``build/flow-1.0``, on a machine whose build folders had all been lost. Since run
``18-release-1.0-variant`` the only change that reaches an input of that layout is a comment line in
the synthesis script (bb65a04), so synthesis ran again from the sources and every stage after it.
The build of run ``16-release`` no longer exists, so this run compares what was committed with
release 1.0 instead: its hand-off views at 78326bd.

On the final layout, the clock-tree and Gray-bus reports at SS and FF ran first (the hand-off copies
them), then ``make handoff RELEASE=1.0``, and the five views that ``views/`` held at 78326bd were
compared with ``cmp``:

.. code-block:: text

   same iwf.lef
   same iwf_ss.lib
   same iwf_tt.lib
   same iwf_ff.lib
   same iwf_pins.csv

The abstract, the three timing models and the pin order are byte for byte release 1.0's. The flow
figures equal run ``16-release``'s:

================================ =============================================
figure                           this run (run ``16-release`` the same)
================================ =============================================
synthesis                        169,927 cells, 46,233 registers, 73,793 um2
placement, ideal clocks, SS      setup -37.3 ps, hold -5.4 ps
hold cells in the final layout   6,742
``core_clk`` at SS               insertion 321.2 ps, skew 33.9 ps, window 45.9 ps
``core_clk`` at FF               insertion 221.9 ps, skew 27.6 ps, window 27.6 ps
================================ =============================================

Not run here: the equivalence check, the other project checks and the sign-off command on this
build. They judge the same files as run ``16-release``, whose views these are.
