# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status.** Release 1.1 is signed off: run `24-release-1.1` (`make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of commit d6f7710) printed SIGNOFF PASS with `--release`, on the same layout as
run `23-gated-tree-record` (the rebuilt views equal the committed ones byte for byte, and every
figure of the record equals run 23's). Release 1.1 clocks the load-enabled registers of release
1.0's frozen RTL through 974 clock gates that synthesis infers, each with a small clock tree of its
own, on release 1.0's outline and pin regions; its standard cells draw 88.4 mW on the bench
workload against the goal of 90 mW (107.8 mW in release 1.0). `make final` and `make signoff`
build it. Release 1.0 (run `16-release`, commit 78326bd, RTL frozen at df681dd) still builds from
main with `make final RELEASE=1.0`: its rebuilt views equal release 1.0's byte for byte (run
`25-release-1.0-views`). Release 1.1's pins are not at release 1.0's positions (Closed and open).

![routed layout](doc/images/routed.png)

Routed layout of release 1.1, 474.12 x 317.52 um (run `23-gated-tree-record`): sixteen ring SRAMs in two
rows with their pins facing the channels, the pass-through corridor over the western groups, the
reorder SRAMs at the south-east and the FFT in the middle band and east column. The placed picture
is [doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Release 1.1's come from run
`24-release-1.1`, the release run on the layout that main builds (built first at bb65a04 in run
`23-gated-tree-record`, whose figures it repeated to the last digit): the project checks on it and
the whole sign-off with `--release`. The power split by class is run 23's, from the sign-off's
table of instance power, which run 24's repeats. Release 1.0's come from run `16-release`. Figures
that rest on the SRAMs' typical-only timing views carry the 10% derate and are estimates.

| target (the specification's) | limit | release 1.1 (run `24-release-1.1`) | release 1.0 (run `16-release`) |
|---|---|---|---|
| standard-cell power, TT, bench workload (power less SRAM power) | at most 90 mW (goal of release 1.1) | **88.4 mW** (registers 43.7, logic 24.4, clock trees 18.5, gates 1.2, hold cells 0.6) | 107.8 mW (registers 56.0, clock trees 26.6, logic 25.1) |
| SRAM power, TT (Liberty's plus the specification's IR-analysis figures) | (none) | 171.4 mW: 77.4 from Liberty and 94 mW that the sign-off adds to the instances from the specification's IR-analysis figures | 171.4 mW, the same split |
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +76.3 ps at SS; hold +24.8 / +16.3 / +9.6 ps at SS / TT / FF | setup +46.4 ps; hold +23.7 / +14.7 / +7.2 ps |
| scan shift at 250 MHz | 4 ns | setup +163.1 ps at SS, which binds (output to `m_axis_tvalid`; +720.4 ps between registers); hold +9.6 ps at FF; removal +227.5 / +160.4 / +110.4 ps at SS / TT / FF | setup +79.9 ps at SS, which binds (output to `scan_out`; +737.8 ps between registers); hold +7.2 ps; removal met |
| clock-gate enables, setup at SS and hold at FF | no negative slack | +170.6 ps and +25.6 ps (`gate-enable-report`) | (no inferred gates) |
| synthesized cells, buffers and ties aside | at most 340,000 | 155,089 (155,269 cells, 46,233 registers, 974 inferred gates) | 169,640 (169,927 cells) |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (4,096 cycles; RTL unchanged) | 4.0 |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | 4,637 cycles |
| four-lane alignment, skew, ppm, frame wrap | bit match, no slip | passes (bench 20 of 20) | passes |
| coverage, all runs | 90% of lines and branches | 98.5% lines, 96.8% branches by the first bench alone | 98.5% lines, 96.8% branches |
| mutants caught by the own bench | 85% of 30, 70% of 20 in control | 90% of all and 80% in control by the first bench alone | 27 of 30, 16 of 20 |
| gate-level runs, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | 24 of 24 |
| die area | at most 150,543 um2 | 150,543 um2 (474.12 x 317.52 um, release 1.0's outline) | 150,543 um2 |
| SLVT share of cells | at most 28% | 12.35% (the tree's and the gates' cells are SLVT) | 6.78% |
| core_clk insertion, SS / FF | at most 350 ps | 337.0 / 220.7 ps | 321.2 / 221.9 ps |
| skew in core_clk, SS / FF | at most 80 ps | 70.8 / 36.8 ps | 33.9 / 27.6 ps |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 73.7 / 36.8 ps | 45.9 / 27.6 ps |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 197.0 / 133.8 ps | 187.7 / 135.5 ps |
| port registers from their clock's mean, SS / FF | at most 40 ps | 15.8 / 12.3 ps | 14.4 / 9.7 ps |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 44.0 / 18.9 ps | 42.7 / 17.5 ps |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 145.4 / 68.5 ps | 147.2 / 68.7 ps |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.21% VSS (TT, fed at the M7 pin shapes) | 1.31% VDD, 1.33% VSS |
| DRC, LVS | no rule beyond a stock block's; pins on their nets | passed | passed |
| signal routing | M2 to M7, no open or short | passed (routing check, 5 of 5) | passed |
| hold cells in the final layout | (none) | 8,936 | 6,742 |

## Closed and open

Closed for release 1.1 (run `24-release-1.1`, the release run at d6f7710): synthesis infers 974
clock gates for 14,694 register bits (specification, Clocking, Register clock gating), on release
1.0's outline; the tree builder gives each gate's branch its own root and sizes every tree cell by
its load; the standard cells draw 88.4 mW against the goal of 90 mW; the final netlist is
EQUIVALENT to the RTL with the hints of synthesis; the clock trees meet insertion, skew and window
at SS and FF with the gates in them, and the Gray buses pass; the gates' enables meet setup and hold
(`gate-enable-report`); the gates open in shift through `scan_en`, and scan shift through all
sixteen chains and the four-state reset run pass on the final netlist; the whole sign-off with
`--release` ended SIGNOFF PASS, its record check passing 21 of 21 against run
`23-gated-tree-record`'s record with every figure equal; the views-compare table in the integration notes is made on
release 1.1's timing models. `make final RELEASE=1.0` builds release 1.0's layout from main, and
its rebuilt abstract, timing models and pin order equal release 1.0's byte for byte (run
`25-release-1.0-views`).

Open:

- Pins moved within their regions against release 1.0's pin order (935 of 1,107, by up to 150 um;
  integration notes, Release 1.1); the chip takes release 1.1's pin order with it. A trial (run
  `26-pin-hold-trial`) held every pin at release 1.0's position by placing it with FIRM status
  before the pin placer; it routed clean and met setup and hold in the flow (+59.1 ps and +7.7 ps
  at SS against +71.3 and +9.6 ps), with 1,549 fewer hold cells and 3.5 ps more `core_clk` skew at
  SS (74.3 ps); the sign-off's slack, power and electrical checks passed on it (setup +62.1 ps,
  hold +5.0 ps, standard cells 87.3 mW). A layout with held pins is a new layout that needs its own
  record and release run, which did not fit here.

Weaknesses that no check fails on:

- `core_clk` skew is 70.8 ps at SS against the limit of 80 ps, and insertion 337.0 ps against 350
  ps (33.9 and 321.2 ps in release 1.0): the gated branches' own trees add a level, and the margin
  is small.
- 8,936 hold cells against release 1.0's 6,742.
- The mutants are drawn from the unchanged RTL, so the survivors that no test at the ports can see
  are release 1.0's (verification plan). The sign-off's RTL comparison rests 1,923 of its 144,283
  compare points on 20,000 random cycles instead of a proof (those it names are in the FFT).
- The frame_wrap run stands outside the sign-off's bench (`make frame-wrap`, CI runs it), and the
  elastic buffer's flush-handshake guards are reached only by its unit bench (verification plan).
- The timing models' clock-to-output carries no on-chip variation (integration notes).
- The tree trials T1 and T2 (run `22-tree-trials`) were measured for power, slack and electrical
  checks only.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 with NumPy, ImageMagick for the small pictures, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants,coverage`, the unit benches, the frame_wrap run, synthesis, floorplan and placement with their checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` on the placed layout |
| `make signoff` | every stage from a clean checkout to GDS, the ECO stage, the project's own checks, the hand-off views and then the whole `signoff run` (2 hours 59 minutes in all, 2 hours 8 of them in the sign-off command on 12 cores, in run `16-release` on a machine with nothing else running; 4 hours 11 minutes with other runs beside it in run `24-release-1.1`); `SIGNOFF_FLAGS=--record` writes the record, and `SIGNOFF_FLAGS=--release` makes a release run, each a run of its own |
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
