# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status.** Release 1.2 is built but not yet signed off. It fixes a fault of the elastic buffers'
flush handshake in releases 1.0 and 1.1 (a lane reset alone, or two resets of one side close
together, could let the core read a stale entry; run `27-ebuf-lone-resets`). The fix is a patch to
the frozen RTL (`eco/lane_ebuf.patch`), carried into release 1.1's routed layout by an ECO that
keeps release 1.1's pins, pin order, outline, placement and clock tree and seeds 455 spare cells for
later fixes in metal alone. `make final` and `make signoff` build release 1.2: release 1.1's layout
first, then the ECO in `build/eco`. On that layout the sign-off's slack, electrical, frozen,
equivalence, structure, crossings and placement checks pass (run `29-eco`), but neither the whole
sign-off with `--record` nor the release run has been made, so release 1.2 is not declared.
Release 1.1 (run `24-release-1.1`, commit d6f7710) is the signed-off release, and `make final
RELEASE=1.1` still builds it (its rebuilt final DEF and views equal the release's byte for byte,
run `29-eco`); `make final RELEASE=1.0` builds release 1.0.

![routed layout](doc/images/routed.png)

Routed layout of release 1.2, 474.12 x 317.52 um (run `29-eco`; release 1.1's but for the ECO's cells): sixteen ring SRAMs in two
rows with their pins facing the channels, the pass-through corridor over the western groups, the
reorder SRAMs at the south-east and the FFT in the middle band and east column. The placed picture
is [doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Release 1.2's come from run `29-eco`: the
ECO's layout built by `make final` at commit b652f4e, the project checks on it, and the sign-off
command's checks that were run on it with `--only` (named in each row). Its whole sign-off has not
been run, so rows that only that run judges say so. Release 1.1's come from run `24-release-1.1`,
the release run at d6f7710 (its power split by class is run 23's, which run 24's repeats), and
release 1.0's from run `16-release`. Figures that rest on the SRAMs' typical-only timing views
carry the 10% derate and are estimates.

| target (the specification's) | limit | release 1.2 (run `29-eco`, not signed off) | release 1.1 (run `24-release-1.1`) | release 1.0 (run `16-release`) |
|---|---|---|---|---|
| elastic buffer resets of one side alone, and two close together (`ebuf_tb +kinds=01000`, `+kinds=10000`) | no stale or repeated entry | pass in both simulators (run `28-ebuf-handshake`) | fail (run `27-ebuf-lone-resets`) | fail (same RTL) |
| frozen set against release 1.1's final layout | pins, pin order, outline, placement, ports and clock tree unchanged but for the listed cells | passes 7 of 7; 752 cells added (297 of the patch, 455 spares), 177 removed, 0 resized, 0 moved, 995 nets rerouted | (none) | (none) |
| standard-cell power, TT, bench workload (power less SRAM power) | at most 90 mW (goal of release 1.1) | **88.5 mW** (the goal's figure 88.54 mW passes in an `--only power,ir,goals` run, whose other goals had no bench figures to judge; release 1.1's layout drew 88.4), of which the 455 spares 0.04 mW | **88.4 mW** (registers 43.7, logic 24.4, clock trees 18.5, gates 1.2, hold cells 0.6) | 107.8 mW (registers 56.0, clock trees 26.6, logic 25.1) |
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +40.9 ps, hold +9.6 ps in the sign-off's slack check (45 of 45, both modes); the flow's +34.3 ps, the worst path a lane's new `read_data` enable | setup +76.3 ps at SS; hold +24.8 / +16.3 / +9.6 ps at SS / TT / FF | setup +46.4 ps; hold +23.7 / +14.7 / +7.2 ps |
| scan shift at 250 MHz | 4 ns | setup +153.6 ps at SS, hold +9.6 ps at FF, removal +110.6 ps at FF (slack check) | setup +163.1 ps at SS, which binds (output to `m_axis_tvalid`; +720.4 ps between registers); hold +9.6 ps at FF; removal +227.5 / +160.4 / +110.4 ps at SS / TT / FF | setup +79.9 ps at SS, which binds (output to `scan_out`; +737.8 ps between registers); hold +7.2 ps; removal met |
| slew, capacitance, fanout | within the kit's and the specification's limits | electrical check passes (13 of 13) | passed | passed |
| clock-gate enables, setup at SS and hold at FF | no negative slack | +170.6 ps at SS, +25.5 ps at FF (`gate-enable-report`) | +170.6 ps and +25.6 ps | (no inferred gates) |
| final netlist against the RTL | EQUIVALENT | EQUIVALENT to the patched RTL (`make equivalence-eco`); the sign-off's equiv check passes against the new synthesis | EQUIVALENT | EQUIVALENT |
| synthesized cells, buffers and ties aside | at most 340,000 | 155,644 cells by synthesis of the patched RTL, 46,265 registers (the sign-off's size check not run) | 155,089 (155,269 cells, 46,233 registers, 974 inferred gates) | 169,640 (169,927 cells) |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (bench on the patched RTL) | 4.0 (4,096 cycles) | 4.0 |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | 4,637 cycles | 4,637 cycles |
| four-lane alignment, skew, ppm, frame wrap | bit match, no slip | passes (bench 20 of 20, frame_wrap in both simulators) | passes | passes |
| coverage, all runs | 90% of lines and branches | 98.9% lines, 97.2% branches (98.5% and 96.8% by the first bench alone) | 98.5% lines, 96.8% branches by the first bench alone | 98.5% lines, 96.8% branches |
| mutants caught by the own bench | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (90% of each by the first bench alone), drawn on the patched RTL | 90% of all and 80% in control by the first bench alone | 27 of 30, 16 of 20 |
| gate-level runs, synthesized and final netlists | every run from three random starts and all ones | not run yet (whole sign-off) | 24 of 24 | 24 of 24 |
| die area | at most 150,543 um2 | 150,543 um2 (outline check of the frozen set) | 150,543 um2 (474.12 x 317.52 um, release 1.0's outline) | 150,543 um2 |
| SLVT share of cells | at most 28% | 12.31% (the spares are RVT) | 12.35% | 6.78% |
| core_clk insertion, SS / FF | at most 350 ps | 337.0 / 220.9 ps | 337.0 / 220.7 ps | 321.2 / 221.9 ps |
| skew in core_clk, SS / FF | at most 80 ps | 70.8 / 36.6 ps | 70.8 / 36.8 ps | 33.9 / 27.6 ps |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 73.7 / 36.6 ps | 73.7 / 36.8 ps | 45.9 / 27.6 ps |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 207.9 / 144.8 ps | 197.0 / 133.8 ps | 187.7 / 135.5 ps |
| port registers from their clock's mean, SS / FF | at most 40 ps | 15.9 / 13.5 ps | 15.8 / 12.3 ps | 14.4 / 9.7 ps |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 42.9 / 18.5 ps | 44.0 / 18.9 ps | 42.7 / 17.5 ps |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 164.2 / 76.3 ps | 145.4 / 68.5 ps | 147.2 / 68.7 ps |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.21% VSS (ir check PASS) | 1.31% VDD, 1.21% VSS (TT, fed at the M7 pin shapes) | 1.31% VDD, 1.33% VSS |
| DRC, LVS | no rule beyond a stock block's; pins on their nets | not run yet (whole sign-off) | passed | passed |
| signal routing | M2 to M7, no open or short | passes (the sign-off's routing check) | passed (routing check, 5 of 5) | passed |
| hold cells in the final layout | (none) | release 1.1's 8,936; the ECO adds none | 8,936 | 6,742 |
| pins and pin order against release 1.1 | equal | equal: the rebuilt abstract and pin order are byte for byte release 1.1's | (release 1.0's regions, positions moved) | (none) |

## Closed and open

Closed for release 1.2 (run `29-eco`, layout built at b652f4e): the two lone-reset runs of the
elastic buffer bench fail on the frozen RTL (run `27-ebuf-lone-resets`) and pass on the patched RTL
in both simulators, with `make unit` at 13 of 13 (run `28-ebuf-handshake`); the units document
(Elastic buffer flush) says why the handshake holds for any order, length and spacing of the
resets; two directed runs of the second bench (`lane_core_reset`, `lane_reset_alone`) pass on
both RTLs; the mutants and coverage, drawn again on the patched RTL, meet their bars; the ECO keeps
every cell of release 1.1 where it was and passes the frozen check with pins, pin order, outline,
placement, ports and clock tree kept; its final netlist is EQUIVALENT to the patched RTL; setup and
hold are met in both modes in the sign-off's slack check; the clock trees, Gray buses, clock-gate
enables, SLVT share and outline pass at SS and FF; the rebuilt abstract and pin order equal release
1.1's byte for byte, and the views are committed from the ECO's layout. Release 1.1 rebuilt from main
(`make final RELEASE=1.1`, `make handoff RELEASE=1.1`) gives its release run's final DEF and the
abstract, timing models and pin order committed at d6f7710, byte for byte (run `29-eco`).

Open:

- Release 1.2 is not declared. The whole sign-off with `--record` on its layout and then `make
  signoff SIGNOFF_FLAGS=--release` from a fresh clone are still to be run (about 2 and 3 hours);
  until then the gate-level runs, DRC, LVS, antenna, grid, corners and the record and rebuilt
  checks have not judged it. The checks run on it so far with `--only` are design, bench, coverage, mutants,
  slack, electrical, equiv, structure, crossings, frozen, placement, routing, power and ir, and
  all passed, with the standard-cell power goal (runs `28-ebuf-handshake` and `29-eco`).
- `make final RELEASE=1.0` was not rebuilt this time; the last check of it is run
  `25-release-1.0-views`, and nothing that reaches its inputs has changed since.
- Release 1.1's pins are not at release 1.0's positions (integration notes, Release 1.1); release
  1.2 keeps release 1.1's.

Weaknesses that no check fails on:

- Five guards of the new handshake survive as hand mutants in the unit bench, because the rest of
  the handshake implies them while two synchronizers of one clock differ by one cycle at most; they
  are kept as margin (verification plan, Elastic buffer flush handshake). The handshake relies on
  the write clock being slower than the read clock, as the specification's clocks are.
- The top-level run `lane_core_reset` does not reproduce the stale read on the frozen RTL, since
  the top's synchronizers never resolve a bit late in RTL simulation; the fault is shown by the
  unit bench alone.
- Setup margin at SS falls from +76.3 ps to +40.9 ps, on a lane's new `read_data` enable, and
  `core_clk` skew stays at 70.8 ps at SS against 80 ps.
- 8,936 hold cells, as in release 1.1. The sign-off's RTL comparison rests part of its compare
  points on random cycles instead of a proof (those it names are in the FFT).
- The frame_wrap run stands outside the sign-off's bench (`make frame-wrap`, CI runs it), and the
  elastic buffer's flush-handshake guards are reached only by its unit bench (verification plan).
- The timing models' clock-to-output carries no on-chip variation (integration notes).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 with NumPy, ImageMagick for the small pictures, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants,coverage` on the release's configuration, the unit benches, the frame_wrap run, synthesis, floorplan and placement of release 1.1's layout with their checks, the floorplan check, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, and the synthesis of the patched RTL |
| `make signoff` | every stage from a clean checkout to GDS, release 1.2's ECO, the project's own checks, the hand-off views and then the whole `signoff run` with `signoff/iwf-eco.toml` (release 1.1's took 2 hours 59 minutes in all, 2 hours 8 of them in the sign-off command on 12 cores, in run `16-release`); `SIGNOFF_FLAGS=--record` writes the record, and `SIGNOFF_FLAGS=--release` makes a release run, each a run of its own |
| `make final` | release 1.2: release 1.1's layout into `build/flow`, then the ECO into `build/eco` (about 15 and 12 minutes on 8 threads) |
| `make final RELEASE=1.1`, `RELEASE=1.0` | release 1.1's layout into `build/flow`, or release 1.0's, without inferred clock gates, into `build/flow-1.0` (any target of the flow takes `RELEASE`; `signoff/iwf.toml` is their sign-off configuration) |
| `make eco-rtl` | the patched RTL of release 1.2, `rtl/` with `eco/*.patch` applied, into `build/eco/rtl` |
| `make equivalence-eco` | the ECO's final netlist against the patched RTL |
| `make own-checks` | the project's checks on a layout: clock trees, Gray buses, clock-gate enables (`gate-enable-report`), SLVT share, outline, scan shift and the four-state reset run (checks of the project) |
| `make handoff` | GDS, LEF, functional timing models at SS, TT and FF and shift timing models at SS and FF, netlist, SPEF, each mode's SDC and the pin order from the final layout, into the layout's `handoff` folder |
| `make views` | copies the LEF, the five timing models and the pin order from the last hand-off into `views/`, which sign-off's rebuilt check compares |
| `make views-compare` | the timing models beside flat timing of the same layout, a few ports of each interface at SS and FF |
| `make unit` | the unit benches in both simulators, on the release's RTL (13 of 13 pass for release 1.2) |
| `make frame-wrap` | the long bench run with the first frame pulse at frame 1023, in both simulators (about 6 minutes) |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout. `rtl/` holds
the frozen RTL, from which releases 1.0 and 1.1 are built; release 1.2's change to it stands in
`eco/`. Release 1.0's hand-off views are those committed at 78326bd, release 1.1's those at
d6f7710, and `views/` holds release 1.2's.

## Documents

- [Specification](doc/specification.rst): function, numbers, size, clocks and resets, FFT
  arithmetic, packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
