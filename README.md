# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status.** Release 1.1 (run `24-release-1.1`, commit d6f7710) is the signed-off release. Release
1.2 is in work and not signed off. It mends two faults of releases 1.0 and 1.1, and `make final`
and `make signoff` build it: release 1.1's layout first, then one ECO in `build/eco` that carries
two patches to the frozen RTL (`eco/`) into that routed layout.

- The elastic buffers' flush handshake, where a lane reset alone could let the core read a stale
  entry (runs `27-ebuf-lone-resets`, `28-ebuf-handshake`).
- Issued windows, where a lane reset dropped and counted the lane's carriers of a symbol already
  issued when the air index lay in frames 512 to 1023, and an air index that moved back after a
  symbol was issued overwrote that symbol's ring window (run `30-issued-window-faults`). The three
  second-bench runs that show them fail on release 1.1's RTL and pass on release 1.2's.
The ECO of both patches (run `31-issued-window-eco`) passes the frozen, structure, placement and
crossings checks, but its final netlist differs from the patched RTL's synthesis in 257 register
bits (the sign-off's equiv check fails), so the ECO stage is to be mended before the whole sign-off
with `--record` and the release run. `views/` still holds the views of the elastic buffer's ECO
alone (run `29-eco`), and release 1.2 is not declared. `make final RELEASE=1.1` and `RELEASE=1.0`
build the earlier releases.

![routed layout](doc/images/routed.png)

Routed layout of the elastic buffer's ECO, 474.12 x 317.52 um (run `29-eco`; release 1.1's but for the ECO's cells): sixteen ring SRAMs in two
rows with their pins facing the channels, the pass-through corridor over the western groups, the
reorder SRAMs at the south-east and the FFT in the middle band and east column. The placed picture
is [doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Release 1.2's come from run
`31-issued-window-eco` (layout built from the flow of commit b6a7714), with `--only` runs of the
sign-off command named in each row, and from run `28-ebuf-handshake` for the elastic buffer; rows
that only the whole sign-off judges say so. Release 1.1's come from run `24-release-1.1`, the
release run at d6f7710, and release 1.0's from run `16-release`. Figures that rest on the SRAMs'
typical-only timing views carry the 10% derate and are estimates.

| target (the specification's) | limit | release 1.2 (run `31-issued-window-eco`, not signed off) | release 1.1 (run `24-release-1.1`) | release 1.0 (run `16-release`) |
|---|---|---|---|---|
| elastic buffer resets of one side alone, and two close together (`ebuf_tb +kinds=01000`, `+kinds=10000`) | no stale or repeated entry | pass in both simulators (run `28-ebuf-handshake`) | fail (run `27-ebuf-lone-resets`) | fail (same RTL) |
| a lane reset, an offset write or a relock while a symbol is issued (`lane_reset_issued`, `offset_back_issued`, `relock_back_issued`) | the issued symbol sent whole, bit for bit, `DROP_COUNT` unchanged | pass in Verilator and the simulator | fail (run `30-issued-window-faults`) | fail (same RTL) |
| `scan_en` into every SE and clock-gate test pin, 40% of the 4 ns shift period | timed and met at SS and FF | **untimed**: held by case analysis in both modes; constraints that time it were tried and failed the sign-off's constrained check (run `31-issued-window-eco`) | untimed | untimed |
| final netlist against the RTL | EQUIVALENT | **fails**: the sign-off's equiv check finds 257 register bits that differ from the synthesized netlist; `make equivalence-eco` INCONCLUSIVE | EQUIVALENT | EQUIVALENT |
| frozen set against release 1.1's final layout | pins, pin order, outline, placement, ports and clock tree unchanged but for the listed cells | passes 7 of 7: 2,966 cells added, 2,456 removed, 137 resized, 13 moved (widened by repair, listed), 9,100 nets rerouted | (none) | (none) |
| core clock at SS, 0.63 V, 100 C | 941 ps | the flow's +10.4 ps after the ECO's repair; the sign-off's slack check not yet ended on this build (-1.0 ps on the first build, run `31-issued-window-eco`) | setup +76.3 ps at SS; hold +24.8 / +16.3 / +9.6 ps at SS / TT / FF | setup +46.4 ps; hold +23.7 / +14.7 / +7.2 ps |
| scan shift at 250 MHz | 4 ns | not yet judged on this layout | setup +163.1 ps at SS, which binds (output to `m_axis_tvalid`; +720.4 ps between registers); hold +9.6 ps at FF; removal +227.5 / +160.4 / +110.4 ps at SS / TT / FF | setup +79.9 ps at SS; hold +7.2 ps; removal met |
| standard-cell power, TT, bench workload (power less SRAM power) | at most 90 mW (goal of release 1.1) | not yet judged on this layout (88.5 mW with the elastic buffer's ECO alone, run `29-eco`) | **88.4 mW** (registers 43.7, logic 24.4, clock trees 18.5, gates 1.2, hold cells 0.6) | 107.8 mW |
| clock-gate enables, setup at SS and hold at FF | no negative slack | passes at SS (`gate-enable-report`) | +170.6 ps and +25.6 ps | (no inferred gates) |
| synthesized cells, buffers and ties aside | at most 340,000 | 156,108 cells, 46,265 registers by synthesis of the patched RTL | 155,089 (155,269 cells, 46,233 registers, 974 inferred gates) | 169,640 (169,927 cells) |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (bench on the patched RTL) | 4.0 (4,096 cycles) | 4.0 |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | 4,637 cycles | 4,637 cycles |
| coverage, all runs | 90% of lines and branches | 98.5% lines, 96.8% branches | 98.5% lines, 96.8% branches by the first bench alone | 98.5% lines, 96.8% branches |
| mutants caught by the own bench | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20, drawn on the patched RTL | 90% of all and 80% in control by the first bench alone | 27 of 30, 16 of 20 |
| gate-level runs, DRC, LVS, IR drop, corners | as release 1.1 | not run on this layout | passed | passed |
| die area | at most 150,543 um2 | 150,543 um2 (outline of the frozen set) | 150,543 um2 (474.12 x 317.52 um) | 150,543 um2 |
| core_clk insertion, SS / FF | at most 350 ps | 333.7 / 218.2 ps | 337.0 / 220.7 ps | 321.2 / 221.9 ps |
| skew in core_clk, SS / FF | at most 80 ps | 69.7 / 36.1 ps | 70.8 / 36.8 ps | 33.9 / 27.6 ps |
| core_clk and cfg_clk in one window, SS | at most 80 ps | 69.7 ps | 73.7 ps | 45.9 ps |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 207.9 / 144.8 ps | 197.0 / 133.8 ps | 187.7 / 135.5 ps |
| Gray bus spread and source to first synchronizer, worst, SS | at most 250 and 700 ps | 43.1 and 164.1 ps | 44.0 and 145.4 ps | 42.7 and 147.2 ps |
| pins and pin order against release 1.1 | equal | equal: the abstract and pin order built from this layout are byte for byte release 1.1's | (release 1.0's regions, positions moved) | (none) |

## Closed and open

Closed for release 1.2: the failing runs of each RTL fault stand in the benches (runs
`27-ebuf-lone-resets`, `30-issued-window-faults`) and pass on the patched RTL, with `make unit` at
13 of 13 and the mutants and coverage drawn on it meeting their bars; the units document says why
the flush handshake holds (Elastic buffer flush) and why an issued window is read as it was written
(Issued windows and rejoin). The interface specification and the
specification now state the counters' reset, address bits 1:0, a disabled lane's lock loss, the
packets and frame pulse after a register reset, the backpressure budget in any 9,477 cycles, the
gaps inside a packet, when a symbol is issued, how often the lag rule looks, and the unchecked
block type.

Open:

- `scan_en` is timed in no mode. Shift constraints that hold only `test_mode`, with a false path
  that keeps each clock's copy of the budget to its own domain, timed all 47,274 SE and clock-gate
  test pins with setup +45.3 ps and hold +146.4 ps, but the sign-off's constrained check found the
  paths from `scan_en` into the lanes' clock gates unbounded in the shift mode (a false path
  overrides the crossing bound), so they are not in (run `31-issued-window-eco`).
- The ECO of both patches fails equivalence on bits 15 to 30 of every carrier's written index
  (run `31-issued-window-eco`); the ECO stage's cone copy is to be mended, the layout rebuilt, and
  the views made from it. Until then the whole sign-off with `--record` and the release run are
  not made, and release 1.2 is not declared.
- On this layout the sign-off's slack and electrical checks had not ended, and the gate-level
  runs, DRC, LVS, grid, corners, parasitics, power, IR drop, sdc, clocks, constrained and exceptions
  checks were not run. Scan shift and the four-state reset run had not ended.
- The unit benches of the lane, scheduler and ring read connect the patched RTL's new ports, so
  `make unit RELEASE=1.1` no longer builds them against the frozen RTL.

Weaknesses that no check fails on:

- Five guards of the flush handshake survive as hand mutants in the unit bench (verification plan,
  Elastic buffer flush handshake), and the handshake relies on the write clock being slower than
  the read clock, as the specification's clocks are.
- The top-level run `lane_core_reset` does not reproduce the stale read on the frozen RTL; the fault
  is shown by the unit bench alone.
- The offset and relock runs move the index about 40 samples after a symbol's last sample. Moved
  within 3 samples of it, before the symbol is issued in the core, the carriers go without that
  symbol and the runs' expectation does not hold; no run moves an index while a window is being
  read, or disables and enables a lane in an issued symbol.
- `scan_en` reaches its farthest pins in 2.1 ns at SS through a long buffer chain, 45 ps inside the
  budget that the shift mode would give it.
- 8,936 hold cells, as in release 1.1, and the timing models' clock-to-output carries no on-chip
  variation (integration notes).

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
the frozen RTL, from which releases 1.0 and 1.1 are built; release 1.2's changes to it stand in
`eco/`. Release 1.0's hand-off views are those committed at 78326bd, release 1.1's those at
d6f7710, and `views/` holds those of the elastic buffer's ECO (run `29-eco`).

## Documents

- [Specification](doc/specification.rst): function, numbers, size, clocks and resets, FFT
  arithmetic, packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
