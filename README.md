# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status: release 1.0, signed off.** The RTL is frozen at commit df681dd. Release 1.0 is the layout
of run `16-release`: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 78326bd built
every stage from the sources, ran the project's checks and the hand-off, and ended with one whole
`signoff run signoff/iwf.toml --release` (2 hours 8 minutes on 12 cores) that printed SIGNOFF PASS:
30 checks passed, and frozen, antenna, levels and faults had nothing to judge; its record check
found every figure equal to the record of run `15-signoff-record`. Later commits change benches,
make targets and documents only, not the layout's inputs. Run `17-release-repeat` repeated the same
command in a fresh clone of commit 07bcf23, which carries this declaration, and again printed
SIGNOFF PASS (29 passed; the clone had no locked copy of the limits beside it, so the lock check had
nothing to compare, and it passes on a checkout of the same commit) with every figure equal to run
`16-release`'s.

![routed layout](doc/images/routed.png)

Routed layout, 474.12 x 317.52 um (run `15-signoff-record`; run `16-release` rebuilt the same
layout): sixteen ring SRAMs in two rows with their pins facing the channels, the pass-through
corridor over the western groups, the reorder SRAMs at the south-east and the FFT in the middle
band and east column. The placed picture is [doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Run `16-release` is the layout built from
commit 78326bd (RTL of df681dd) in a fresh clone, judged by `signoff run --release` whole and by
the project's checks; it equals the layout of run `15-signoff-record` (commit 2d25537) in every
figure. Figures that rest on the SRAMs' typical-only timing views carry the 10% derate and are
estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +46.4 ps at SS; hold +23.7 / +14.7 / +7.2 ps at SS / TT / FF (sign-off, extracted, with OCV) | `16-release` |
| scan shift at 250 MHz | 4 ns | setup +737.8 ps at SS; hold +7.2 ps at FF; removal +93.4 / +57.6 / +39.0 ps at SS / TT / FF | `16-release` |
| setup at placement, with scan, derates and uncertainty | WNS no worse than -47 ps | -37.3 ps (flow, ideal clocks) | `16-release` |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (4,096 cycles) | `16-release` |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | `16-release` |
| carriers | 12 to 18 | 16 | `16-release` |
| four-lane alignment, 2.5 us skew, 20 ppm, three symbols, and a symbol of frame 1023 across the wrap | bit match, equal timestamps, no slip | passes (bench 20 of 20) | `16-release` |
| synthesized cells, buffers and ties aside | at most 340,000 (2 x 170,000) | 169,640 (169,927 cells, 46,233 registers) | `16-release` |
| coverage, all runs | 90% of lines and branches | 98.5% lines, 96.8% branches (the first bench alone, as a release counts it; 98.9% and 97.2% with both benches in run `15-signoff-record`) | `16-release` |
| mutants caught by the own bench | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 (the first bench alone) | `16-release` |
| die area | at most 150,543 um2 | 150,543 um2 (474.12 x 317.52 um, core 469.8 x 313.2 um, aspect 1.500) | `16-release` |
| SLVT share of cells | at most 28% | 6.78% | `16-release` |
| core_clk insertion, SS / FF | at most 350 ps | 321.2 / 221.9 ps | `16-release` |
| skew in core_clk, SS / FF | at most 80 ps | 33.9 / 27.6 ps | `16-release` |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 45.9 / 27.6 ps | `16-release` |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 187.7 / 135.5 ps | `16-release` |
| port registers from their clock's mean, SS / FF | at most 40 ps | 14.4 / 9.7 ps | `16-release` |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 42.7 / 17.5 ps | `16-release` |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 147.2 / 68.7 ps | `16-release` |
| slew at every pin, SS / TT / FF | at most 320 ps | 258.4 / 194.8 / 179.5 ps at worst, none over | `16-release` |
| power, TT, bench workload | (none) | 279.2 mW | `16-release` |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.33% VSS (TT, fed at the M7 pin shapes) | `16-release` |
| DRC | no rule beyond a stock block's | none beyond (308 of 1,536 windows, as the command draws them) | `16-release` |
| signal routing | M1 to M7 | M2 to M7 | `16-release` |
| hold cells in the final layout | (none) | 6,742 (24,903 in run `10-frozen-rtl`) | `16-release` |

## Closed and open

Closed in run `16-release`: every check of the whole sign-off, run with `--release`, passed or had
nothing to judge, and the record check found the figures of run `15-signoff-record` again. The
bench's twelve runs and the second bench's four pass in both simulators, with bit match against
the model in every packet run, the four-lane alignment and the frame 1023 to 0 run among them;
coverage and both mutant draws pass on the first bench alone; the final netlist is equivalent to
the RTL; setup, hold, recovery and removal are met in both modes at SS, TT and FF with the
sign-off's extraction; the lane inputs count from the `rx_clk` edge at the port; no pin is over the
slew limit; the clock-tree, Gray-bus, SLVT and outline targets hold at SS and FF, and scan shift
through all sixteen chains and the four-state reset run pass on the final netlist. The hand-off
views (GDS, LEF, timing models at SS, TT and FF, netlist, SPEF, each mode's constraints and the pin
order) are built by `make handoff`, and the committed ones in [views/](views/) equal the rebuilt
ones byte for byte. The long frame_wrap run (first frame pulse at frame 1023) and the eleven unit
benches pass in both simulators; they stand outside `make signoff`, and CI runs them.

Open: nothing that a check or a target of the specification fails on.

Weaknesses that no check fails on:

- Seven mutants survive that no test at the ports can see (a saturation compare that cannot trip,
  a register file's write edge in zero-delay simulation, reset values that the flush always
  overwrites); the verification plan gives the reason for each.
- The sign-off's RTL comparison rests 1,916 of its 144,283 compare points, all in the FFT's
  rotators, on 20,000 random cycles instead of a proof.
- 6,742 hold cells remain (24,903 in run `10-frozen-rtl`). The SRAM inputs take 4,525 of them,
  nearly all for real misses at FF; about 1,700 serve endpoints that would meet hold without them,
  put in by the repairs before routing on estimates that scatter about 5 ps either way (runs
  `12-hold-at-global-route` and `15-signoff-record`; the same in `16-release`).
- The sign-off's bench sends the last symbol of frame 1023 across the wrap to frame 0 only with the
  first pulse naming frame 0 and fibres longer than a symbol. The run with a first pulse naming
  frame 1023 simulates a whole frame and stands outside it (`make frame-wrap`, which passes in both
  simulators), so mutants and netlist runs never see it. A first pulse naming frame 1022 is not
  simulated.
- The elastic buffer's flush-handshake guards are reached only by its own unit bench, with a
  synchronizer model that resolves bits late or lengthens one synchronizer; the top-level benches
  never need them. Reset of one side of a buffer alone, which the top never does, can read a stale
  entry (verification plan, section What is not covered).
- The timing models' clock-to-output carries no on-chip variation, so it lies about 5% inside flat
  timing at the outputs (integration notes).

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
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF, each mode's SDC and the pin order from the final layout, into `build/flow/handoff` |
| `make views` | copies the LEF, the three timing models and the pin order from the last hand-off into `views/`, which sign-off's rebuilt check compares |
| `make views-compare` | the timing models beside flat timing of the same layout, a few ports of each interface at SS and FF |
| `make unit` | the unit benches in both simulators (eleven of eleven pass) |
| `make frame-wrap` | the long bench run with the first frame pulse at frame 1023, in both simulators (about 6 minutes) |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout.

## Documents

- [Specification](doc/specification.rst): function, numbers, size, clocks and resets, FFT
  arithmetic, packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
