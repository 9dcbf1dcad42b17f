Clock-tree trials for the gated registers
=========================================

Run ``20-gated-record`` measured 95.7 mW of standard-cell power against the goal of 90 mW, and run
``19-clock-gating-trials`` 93.9 mW at best. Its power table (sign-off ``power``, per instance)
showed where the clock trees' 25.8 mW went: every gate's branch had the tree builder's own small
tree below it, built from release 1.0's cells (BUFx12, BUFx16f, BUFx24), and each gate stood at most
12 bits wide, so that the synthesized gates were many and their branches' buffers large for their
loads. The trials below changed only synthesis's gate width and the tree's cells. Each was built
with ``make final`` (seven threads) in a worktree of 06095a2 with the settings named, in a build
folder of its own, and judged with ``signoff run --only power,slack,electrical``. Their build
folders were lost when the machine was shut down; the figures are those their runs printed.

Trials
------

================= ============================== ========= ============ ============ ===========
trial             settings                       standard  flow setup / sign-off     hold cells
                                                 cells     hold, ps     slack
                                                 (mW)
================= ============================== ========= ============ ============ ===========
T1                one gate for each enable of 8  90.02     +34.0 / +5.8 PASS         6,966
                  bits or more, however wide;
                  tree cells BUFx4f to BUFx24
                  by load, root BUFx24, leaves
                  aimed at 50 ps, skew bound 40
T2                T1's tree, gates of at most    91.02     (not kept)   FAIL: hold   (not kept)
                  12 bits                                               -13.1 ps
T3                T1 and a hook to put every pin (lost)    +24.8 / +6.5 (lost)       (lost)
                  back at release 1.0's place    global
                                                 route
================= ============================== ========= ============ ============ ===========

T1 in detail: 155,269 cells from synthesis with 974 inferred gates (1,004 with the RTL's own); the
builder's estimate of ``core_clk`` was 296.8 to 329.0 ps with 32.2 ps of skew and 50.3 ps of slew
at worst at SS; the sign-off's power, slack and electrical checks all passed, with ``power_mw``
261.384 and ``macro_power_mw`` 171.368, so 90.016 mW of standard cells: registers 43.71, logic
23.06, clock trees 21.35, gates 1.32 and hold cells 0.57 mW. The trees fell from 25.8 to 21.4 mW
with the smaller cells and the wider gates; T1 missed the goal by 0.016 mW.

T2 put the 12-bit bound back on T1's tree: 91.02 mW, and a hold miss of 13.1 ps at FF into
``lanes[3].buffer.write_state_to_read.q[2]`` (scan input) that the ECO stage could not mend. Not
taken.

T3's sign-off was under way when the machine was shut down; nothing of it survived. Its pin hook
was later found to run after the pin stage had written its database (the stage's script writes the
database and then sources the hook), so it moved no pin of the saved layout: T3's layout had the
pin placer's positions, as T1's. The hook is not in main.

Cause found in T1's tree
------------------------

In T1's power table (per instance, with the tree dumped from its DEF), each gated branch's root
buffer was a BUFx24, the tree builder's root cell, whatever its load: 113 gated branches of
``core_clk`` and 65 high-activity ones with 15 registers each had a BUFx24 at their root, about
3.7 mW between them against what a cell sized by load draws. The layout that main builds since
3dc22d8 gives the roots the same six cells as the rest of the tree, so that the builder sizes each
root by its load; run ``23-gated-tree-record`` judges it.

Not done: T1 and T2 were judged for power, slack and electrical only, not by the whole sign-off.
