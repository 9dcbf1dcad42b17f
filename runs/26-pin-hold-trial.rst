Pin-hold trial
==============

Release 1.1's pin placer put 935 of the 1,107 signal pins elsewhere within their regions than
release 1.0 has them (integration notes, Release 1.1). The hook of 01ffd9f, which placed them back
after the pin placer, ran after that stage had written its database and moved nothing (run
``22-tree-trials``). This trial holds them before the pin placer instead, to see whether release
1.1's netlist closes with release 1.0's pins. It is a trial: nothing of it is committed but this
record, and the layout of ``make final`` is unchanged.

Setup
-----

* Synthesis and floorplan of release 1.1 as the release run (run ``24-release-1.1``) built them at
  d6f7710, copied into a trial folder; placement and the stages after it ran there with eight
  threads, as ``make place``, ``make global-route`` and ``make final`` with that folder as
  ``FLOW_BUILD``.
* The floorplan's pin-region script in the trial folder got two lines that source the hold script
  of 01ffd9f with release 1.0's pin order (``views/iwf_pins.csv`` at 78326bd). The script places
  every signal pin at its position, layer and edge with ``place_pin``, and checks that each landed
  there and that every signal pin was placed.
* A first try kept the script's ``-placed_status``: the pin placer then placed all pins anew, and
  the placed layout equalled the release run's, pin for pin. Without it, ``place_pin`` gives each
  pin FIRM status, and the pin placer leaves FIRM pins where they are.

Result
------

All 1,107 signal pins of the placed layout stand at release 1.0's positions (``flow/pin_order.py``
on the placed DEF against release 1.0's pin order: 0 moved).

============================== ===================== ==========================
flow, slow corner              pins held (trial)     pins placed (run 24)
============================== ===================== ==========================
placement, ideal clocks        setup -64.1 ps,       setup -92.4 ps,
                               hold -6.6 ps          hold -6.5 ps
clock tree                     setup +26.8 ps,       setup +27.4 ps,
                               hold +6.3 ps          hold +7.4 ps
global route                   setup +46.8 ps,       setup +56.2 ps,
                               hold +8.5 ps          hold +9.2 ps
global-route congestion        26 edges over,        45 edges over,
                               3 tracks at most      3 tracks at most
wire at global route           2,024,504 um          1,997,332 um
routed, after the ECO          setup +59.1 ps,       setup +71.3 ps,
                               hold +7.7 ps          hold +9.6 ps
router violations at the end   0                     0
hold cells, final              7,387                 8,936
============================== ===================== ==========================

Both met setup and hold at every stage from the clock tree on, with no negative slack at either
corner (``tns`` 0). With the pins held, placement came out 28 ps better and the routed layout 12
ps worse in setup and 1.9 ps worse in hold, with 1,549 fewer hold cells.

``make clock-tree-report`` on the trial's final layout and SPEF:

============================== ===================== ==========================
``core_clk``                   pins held (trial)     pins placed (run 24)
============================== ===================== ==========================
SS insertion, skew, window     334.1, 74.3, 74.3 ps  337.0, 70.8, 73.7 ps
FF insertion, skew, window     222.6, 41.3, 41.3 ps  220.7, 36.8, 36.8 ps
============================== ===================== ==========================

Both pass (limits 350 and 80 ps); the held pins take 3.5 ps more of the skew margin at SS.

The sign-off command judged the trial's final layout in three checks, ``signoff run
signoff/iwf.toml -j 8 -D flow=<trial folder> --only power,slack,electrical`` with an output folder
of its own: electrical 13 of 13, slack 45 of 45 and power 8 of 8 passed (SIGNOFF PARTIAL, the other
checks not run). Its figures against the release run's:

============================== ===================== ==========================
sign-off figure                pins held (trial)     pins placed (run 24)
============================== ===================== ==========================
``setup_slack_ns``             0.062064              0.076341
``hold_slack_ns``              0.005024              0.009591
``power_mw`` (TT, bench)       258.63                259.75
standard cells                 87.27 mW              88.38 mW
============================== ===================== ==========================

The standard cells are ``power_mw`` less the SRAMs' 77.36 mW from the instance table and the 94 mW
of the specification's IR-analysis figures that the sign-off adds to them. Hold keeps 5.0 ps, half
of the release's margin; where it is was not traced.

Not run
-------

The equivalence check, the other project checks and the other sign-off checks were not run on
this trial: a layout with held pins is a new layout that needs its own record and release run. A
later release takes it up with the hold in the pin-region hook of the committed flow.
