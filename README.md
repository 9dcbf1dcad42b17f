# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status.** Release 1.0 is signed off: run `16-release` (commit 78326bd, RTL frozen at df681dd)
printed SIGNOFF PASS with `--release`, and `make final RELEASE=1.0` still builds its layout from
main, equal file by file (run `18-release-1.0-variant`). Release 1.1, which `make final` and
`make signoff` now build, clocks the load-enabled registers of the same RTL through 1,337 clock
gates that synthesis infers, on release 1.0's outline and pin regions. It is **not released**: its
standard-cell power on the bench workload is 95.7 mW against the target of 90 mW (107.8 mW in
release 1.0), which stays open after three measured attempts (best 93.9 mW). The whole recorded
sign-off of its layout (run `20-gated-record`) judged 29 of its checks (26 passed, shift-mode
removal failed by 2.9 ps, two had nothing to judge) before its routing check crashed on a full
build disk, so it gave no verdict and wrote no record. The layout that main builds now (run
`21-removal-bound`, one flow change later, which mends that miss) was judged by the sign-off's
slack check and the project's checks only.

![routed layout](doc/images/routed.png)

Routed layout of release 1.1, 474.12 x 317.52 um (run `20-gated-record`): sixteen ring SRAMs in two
rows with their pins facing the channels, the pass-through corridor over the western groups, the
reorder SRAMs at the south-east and the FFT in the middle band and east column. The placed picture
is [doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Release 1.1's come from run
`20-gated-record`, the whole recorded sign-off of the layout that `make final` built at 0d98374,
which judged 29 checks before it crashed, and, where the row says so, from run `21-removal-bound`,
the layout that main builds since 063ea31 (the same flow with one more hold bound). Release 1.0's
come from run `16-release`. Figures that rest on the SRAMs' typical-only timing views carry the 10%
derate and are estimates.

| target (the specification's) | limit | release 1.1 | release 1.0 (run `16-release`) |
|---|---|---|---|
| standard-cell power, TT, bench workload (power less SRAM power) | at most 90 mW (goal of release 1.1) | **95.7 mW, missed** (registers 43.8, clock trees 25.8, logic 23.5, gates 2.0, hold cells 0.7; run 20); 93.9 mW at best, attempt B of run `19-clock-gating-trials` | 107.8 mW |
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +56.0 ps at SS; hold +21.2 / +11.4 / +7.4 ps at SS / TT / FF (run 21; run 20: +48.6, +23.0 / +14.4 / +7.8) | setup +46.4 ps; hold +23.7 / +14.7 / +7.2 ps |
| scan shift at 250 MHz | 4 ns | setup +126.9 ps at SS (an output); hold +7.4 ps at FF; removal +203.2 / +137.8 / +102.8 ps at SS / TT / FF (run 21; run 20 missed removal by 2.9 ps at FF) | setup +79.9 ps; hold +7.2 ps; removal met |
| clock-gate enables, setup at SS and hold at FF | no negative slack | +185.5 ps and +55.6 ps (run 21; run 20: +173.1 and +62.5) | (no inferred gates) |
| synthesized cells, buffers and ties aside | at most 340,000 | 156,513 (156,755 cells, 46,233 registers, 1,337 inferred gates; run 20) | 169,640 (169,927 cells) |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (4,096 cycles; RTL unchanged) | 4.0 |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | 4,637 cycles |
| four-lane alignment, skew, ppm, frame wrap | bit match, no slip | passes (bench 20 of 20, run 20) | passes |
| coverage, all runs | 90% of lines and branches | 98.5% lines by the first bench alone (run 20) | 98.5% lines, 96.8% branches |
| mutants caught by the own bench | 26 of 30, 14 of 20 in control | 90% of the first draw by the first bench alone, check passed (run 20) | 27 of 30, 16 of 20 |
| gate-level runs, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 (run 20) | 24 of 24 |
| die area | at most 150,543 um2 | 150,543 um2 (474.12 x 317.52 um, release 1.0's outline) | 150,543 um2 |
| SLVT share of cells | at most 28% | 6.83% (run 20) | 6.78% |
| core_clk insertion, SS / FF | at most 350 ps | 333.3 / 235.7 ps (run 21; run 20: 332.0 / 234.7) | 321.2 / 221.9 ps |
| skew in core_clk, SS / FF | at most 80 ps | 57.5 / 39.3 ps (run 21; run 20: 54.8 / 39.2) | 33.9 / 27.6 ps |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 57.5 / 39.3 ps (run 21) | 45.9 / 27.6 ps |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 211.8 / 150.8 ps (run 21) | 187.7 / 135.5 ps |
| port registers from their clock's mean, SS / FF | at most 40 ps | 17.9 / 10.7 ps (run 21) | 14.4 / 9.7 ps |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 40.0 / 16.9 ps (run 21) | 42.7 / 17.5 ps |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 139.5 / 65.8 ps (run 21) | 147.2 / 68.7 ps |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.21% VSS (TT, fed at the M7 pin shapes; run 20) | 1.31% VDD, 1.33% VSS |
| DRC, LVS | no rule beyond a stock block's; pins on their nets | passed (run 20) | passed |
| signal routing | M1 to M7, no open or short | **not judged** by the sign-off: run 20's routing check crashed on a full build disk; the router ended with no violation (runs 20 and 21) | M2 to M7 |
| hold cells in the final layout | (none) | 8,605 (run 21; 8,583 in run 20) | 6,742 |

## Closed and open

Closed for release 1.1 (the 29 checks that run `20-gated-record` judged, run `21-removal-bound` and
the project's checks on both layouts): synthesis infers 1,337 clock gates for 14,694 register bits
(specification, Clocking, Register clock gating), on release 1.0's outline; the placed and the final
netlists are EQUIVALENT to the RTL with the hints of synthesis; the sign-off's rtl (by proof and
random cycles, as in release 1.0), equiv, structure, crossings and gate-level checks pass with the
inferred gates; the clock trees meet insertion, skew and window at SS and FF with the gates in them;
the gates' enables meet setup and hold (`gate-enable-report`); the gates open in shift through
`scan_en`, and scan shift through all sixteen chains and the four-state reset run pass on the final
netlist; functional setup and hold are met at SS, TT and FF, and shift timing in run 21; DRC, LVS,
IR drop, the constraint audits and the clock checks passed in run 20; registers drew 43.8 mW against
56.0 mW in release 1.0. `make final RELEASE=1.0` builds release 1.0's layout from main, equal to run
`16-release`'s file by file (run `18-release-1.0-variant`).

Open, and why release 1.1 is not released:

- Standard-cell power is 95.7 mW against the goal of 90 mW (107.8 mW in release 1.0), and 93.9 mW
  at best over three attempts (run `19-clock-gating-trials`). The clock trees above the gates run
  every cycle (25.8 mW), the registers behind the RTL's own gates (28.3 mW in trial 4, 27.7 of it in
  the FFT) are release 1.0's, and synthesis keeps 5,443 load-enabled bits on their multiplexers. The
  goal stands in `signoff/pending` with that figure.
- Run `20-gated-record` missed shift-mode removal of `cfg_rst_n` into `cfg_reset.meta_n` by
  2.9 ps at FF (slack check, 44 of 45 items). The flow now bounds that path as it bounds the core's
  (`SHIFT_REMOVAL_CLOCKS`), and on the layout so built (run `21-removal-bound`) the slack check
  passes 45 of 45, with the project's checks; the rest of the sign-off has not run on that layout.
- Pins moved within their regions against release 1.0's pin order (915 of 1,107, by up to 184 um;
  integration notes, Release 1.1); holding release 1.0's positions is not done.
- Run `20-gated-record` never finished: the routing check stopped with "No space left on device"
  after 2 hours, when the trial layouts of this job had filled the build disk. Routing, goals,
  levels, faults and record were not judged, and `runs/signoff.csv` still holds release 1.0's
  record. The next job must run the whole sign-off with `--record` on the layout that main builds,
  then `--release`.

Weaknesses that no check fails on:

- 8,605 hold cells (run 21) against release 1.0's 6,742. In run 20's layout the lane inputs take
  1,305 of them (642 in release 1.0) and the lane write assemblers' gated registers 633 (51), while
  the ring SRAMs' write data takes 3,247 (4,230).
- The mutants are drawn from the unchanged RTL, so the survivors that no test at the ports can see
  are release 1.0's (verification plan). The sign-off's RTL comparison rests 1,908 of its 144,283
  compare points on 20,000 random cycles instead of a proof (run 20; those it names are in the
  FFT).
- The frame_wrap run stands outside the sign-off's bench (`make frame-wrap`, CI runs it), and the
  elastic buffer's flush-handshake guards are reached only by its unit bench (verification plan).
- The timing models' clock-to-output carries no on-chip variation (integration notes).
- The attempts A and B of run `19-clock-gating-trials` were measured for power only.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 with NumPy, ImageMagick for the small pictures, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the unit benches, the frame_wrap run, synthesis, floorplan and placement with their checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` on the placed layout |
| `make signoff` | every stage from a clean checkout to GDS, the ECO stage, the project's own checks, the hand-off views and then the whole `signoff run` (2 hours 59 minutes in all, 2 hours 8 of them in the sign-off command on 12 cores, in run `16-release`); `SIGNOFF_FLAGS=--record` writes the record, and `SIGNOFF_FLAGS=--release` makes a release run, each a run of its own |
| `make final RELEASE=1.0` | release 1.0's layout, without inferred clock gates, into `build/flow-1.0` (any target of the flow takes `RELEASE`; the default is 1.1, into `build/flow`) |
| `make own-checks` | the project's checks on a layout: clock trees, Gray buses, clock-gate enables (`gate-enable-report`), SLVT share, outline, scan shift and the four-state reset run (checks of the project) |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF, each mode's SDC and the pin order from the final layout, into `build/flow/handoff` |
| `make views` | copies the LEF, the three timing models and the pin order from the last hand-off into `views/`, which sign-off's rebuilt check compares |
| `make views-compare` | the timing models beside flat timing of the same layout, a few ports of each interface at SS and FF |
| `make unit` | the unit benches in both simulators (eleven of eleven pass) |
| `make frame-wrap` | the long bench run with the first frame pulse at frame 1023, in both simulators (about 6 minutes) |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout. Release 1.0's
hand-off views are those committed at 78326bd; `views/` holds release 1.1's.

## Documents

- [Specification](doc/specification.rst): function, numbers, size, clocks and resets, FFT
  arithmetic, packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
