# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status.** Release 1.2 is the signed-off release: run `34-release-1.2`, `make signoff` with
`--release` in a fresh clone of 7bf2fd0, ended SIGNOFF PASS. `make final` and `make signoff`
build it: release 1.1's routed layout first, then one ECO in `build/eco` that carries two patches to
the frozen RTL (`eco/`) into that layout. It mends three faults of releases 1.0 and 1.1:

- The elastic buffers' flush handshake, where a lane reset alone could let the core read a stale
  entry (runs `27-ebuf-lone-resets`, `28-ebuf-handshake`).
- Issued windows, where a lane reset dropped and counted the lane's carriers of a symbol already
  issued when the air index lay in frames 512 to 1023, and an air index that moved back after a
  symbol was issued overwrote that symbol's ring window (run `30-issued-window-faults`). The three
  second-bench runs that show them fail on release 1.1's RTL and pass on release 1.2's.
- `scan_en`, which no mode timed: the shift constraints now time it into all 47,274 SE and
  clock-gate test pins (run `32-proved-eco`).

Release 1.1 (run `24-release-1.1`, commit d6f7710) and release 1.0 (run `16-release`, commit
78326bd) were the releases before; `make final RELEASE=1.1` and `RELEASE=1.0` build them.

![routed layout](doc/images/routed.png)

Routed layout of release 1.2, 474.12 x 317.52 um (run `32-proved-eco`, the layout that the release
run rebuilt; release 1.1's but for the ECO's cells): sixteen ring SRAMs in two rows with their pins
facing the channels, the pass-through corridor over the western groups, the reorder SRAMs at the
south-east and the FFT in the middle band and east column. The placed picture is
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Release 1.2's come from run
`34-release-1.2`: the layout that `make signoff` built in a fresh clone of 7bf2fd0 (the same
layout as run `32-proved-eco`'s, whose views it rebuilt byte for byte), the project's checks on it
and the whole sign-off with `--release`. The `scan_en` report and the elastic buffer's and issued
windows' runs name their own runs. Release 1.1's come from run `24-release-1.1`, the release run at
d6f7710, and release 1.0's from run `16-release`. Figures that rest on the SRAMs' typical-only
timing views carry the 10% derate and are estimates.

| target (the specification's) | limit | release 1.2 (run `34-release-1.2`) | release 1.1 (run `24-release-1.1`) | release 1.0 (run `16-release`) |
|---|---|---|---|---|
| elastic buffer resets of one side alone, and two close together (`ebuf_tb +kinds=01000`, `+kinds=10000`) | no stale or repeated entry | pass in both simulators (run `28-ebuf-handshake`) | fail (run `27-ebuf-lone-resets`) | fail (same RTL) |
| a lane reset, an offset write or a relock while a symbol is issued (`lane_reset_issued`, `offset_back_issued`, `relock_back_issued`) | the issued symbol sent whole, bit for bit, `DROP_COUNT` unchanged | pass in Verilator and the simulator | fail (run `30-issued-window-faults`) | fail (same RTL) |
| `scan_en` into every SE and clock-gate test pin, 40% of the 4 ns shift period | timed and met at SS and FF | all 47,274 pins timed: setup +34.6 / +1,167.8 ps, hold +148.2 / +56.7 ps at SS / FF (`scan-en-report`, run `32-proved-eco`); the sign-off's setup in shift mode +33.8 ps at SS, with 5% OCV | untimed: held by case analysis in both modes | untimed |
| final netlist against the RTL | EQUIVALENT | EQUIVALENT (`make equivalence-eco`, the patched RTL), and the sign-off's equiv check passes 6 of 6 | EQUIVALENT | EQUIVALENT |
| frozen set against release 1.1's final layout | pins, pin order, outline, placement, ports and clock tree unchanged but for the listed cells | passes 7 of 7: 3,018 cells added, 2,424 removed, 69 resized, 5 moved (widened by repair, listed), 8,906 nets rerouted | (none) | (none) |
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +10.2 ps at SS (a lane's written index); hold +24.8 / +16.3 / +9.6 ps at SS / TT / FF | setup +76.3 ps at SS; hold +24.8 / +16.3 / +9.6 ps at SS / TT / FF | setup +46.4 ps; hold +23.7 / +14.7 / +7.2 ps |
| scan shift at 250 MHz | 4 ns | setup +33.8 ps at SS, which binds (`scan_en` to a lane's SE pin; +151.5 ps from `core_rst_n` to `m_axis_tvalid`); hold +9.6 ps at FF; removal +231.7 / +156.7 / +111.5 ps at SS / TT / FF | setup +163.1 ps at SS, which binds (output to `m_axis_tvalid`; +720.4 ps between registers); hold +9.6 ps at FF; removal +227.5 / +160.4 / +110.4 ps at SS / TT / FF | setup +79.9 ps at SS; hold +7.2 ps; removal met |
| standard-cell power, TT, bench workload (power less SRAM power) | at most 90 mW (goal of release 1.1) | **88.6 mW** | **88.4 mW** (registers 43.7, logic 24.4, clock trees 18.5, gates 1.2, hold cells 0.6) | 107.8 mW |
| SRAM power, TT (Liberty's plus the specification's IR-analysis figures) | (none) | 171.4 mW, the same split as release 1.1's; 260.0 mW in all | 171.4 mW: 77.4 from Liberty and 94 mW that the sign-off adds to the instances from the specification's IR-analysis figures | 171.4 mW, the same split |
| clock-gate enables, setup at SS and hold at FF | no negative slack | +150.3 ps and +25.6 ps (`gate-enable-report`) | +170.6 ps and +25.6 ps | (no inferred gates) |
| synthesized cells, buffers and ties aside | at most 340,000 | 155,826 (156,086 cells, 46,265 registers), the patched RTL | 155,089 (155,269 cells, 46,233 registers, 974 inferred gates) | 169,640 (169,927 cells) |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (4,096 cycles) | 4.0 (4,096 cycles) | 4.0 |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | 4,637 cycles | 4,637 cycles |
| four-lane alignment, skew, ppm, frame wrap | bit match, no slip | passes (bench 20 of 20, the alignment run among them; the frame_wrap run passes on the patched RTL in CI) | passes (bench 20 of 20) | passes |
| coverage, all runs | 90% of lines and branches | 98.5% lines, 96.8% branches by the first bench alone | 98.5% lines, 96.8% branches by the first bench alone | 98.5% lines, 96.8% branches |
| mutants caught by the own bench | 85% of 30, 70% of 20 in control | 90% of all and 90% in control by the first bench alone | 90% of all and 80% in control by the first bench alone | 27 of 30, 16 of 20 |
| gate-level runs, synthesized and final netlists | every run from three random starts and all ones | 24 of 24 | 24 of 24 | 24 of 24 |
| die area | at most 150,543 um2 | 150,543 um2 (474.12 x 317.52 um, the frozen outline) | 150,543 um2 (474.12 x 317.52 um, release 1.0's outline) | 150,543 um2 |
| SLVT share of cells | at most 28% | 12.37% | 12.35% (the tree's and the gates' cells are SLVT) | 6.78% |
| core_clk insertion, SS / FF | at most 350 ps | 334.9 / 219.5 ps | 337.0 / 220.7 ps | 321.2 / 221.9 ps |
| skew in core_clk, SS / FF | at most 80 ps | 70.4 / 37.1 ps | 70.8 / 36.8 ps | 33.9 / 27.6 ps |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 70.6 / 37.1 ps | 73.7 / 36.8 ps | 45.9 / 27.6 ps |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 208.2 / 145.0 ps | 197.0 / 133.8 ps | 187.7 / 135.5 ps |
| port registers from their clock's mean, SS / FF | at most 40 ps | 15.6 / 14.9 ps | 15.8 / 12.3 ps | 14.4 / 9.7 ps |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 43.5 / 17.8 ps | 44.0 / 18.9 ps | 42.7 / 17.5 ps |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 164.7 / 76.5 ps | 145.4 / 68.5 ps | 147.2 / 68.7 ps |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.21% VSS (TT, fed at the M7 pin shapes) | 1.31% VDD, 1.21% VSS | 1.31% VDD, 1.33% VSS |
| slew, capacitance and fanout, both modes at SS, TT and FF | Liberty's limits (slew 320 ps, 23.04 fF); fanout unlimited by Liberty and the SDC | passes (electrical 13 of 13): 0 pins over, worst slew 313.2 ps, worst load 17.6 fF; clock slew 56.8 ps of 60 | passes (electrical 13 of 13) | passes |
| DRC, LVS | no rule beyond a stock block's; pins on their nets | passes (drc 3 of 3, 0 markers in the judged rules; lvs 7 of 7, 0 opens and shorts) | passed | passed |
| signal routing | M2 to M7, no open or short | passes (routing 5 of 5, 0 nets above M7) | passed (routing check, 5 of 5) | passed |
| hold cells in the final layout | (none) | 8,924 | 8,936 | 6,742 |
| pins and pin order against release 1.1 | equal | equal: the abstract and pin order built from this layout are byte for byte release 1.1's | (release 1.0's regions, positions moved) | (none) |

## Closed and open

Closed for release 1.2 (run `34-release-1.2`): the failing runs of each RTL fault stand in the
benches (runs `27-ebuf-lone-resets`, `30-issued-window-faults`) and pass on the patched RTL, with
`make unit` at 13 of 13 and the mutants and coverage drawn on it meeting their bars; the units
document says why the flush handshake holds (Elastic buffer flush) and why an issued window is read
as it was written (Issued windows and rejoin). `scan_en` is timed in the shift mode into every SE
and clock-gate test pin, against its own clock's copy of the budget, with the before and after in
run `32-proved-eco`. The ECO that carries both patches into release 1.1's layout proves what it
reuses and what it leaves alone, and the final netlist is EQUIVALENT to the patched RTL. The whole
sign-off with `--release` ended SIGNOFF PASS (30 passed; antenna, levels and faults not
applicable, and lock, which has nothing to compare in a clone, passed 1 of 1 on the checkout) and
compared the record of run `33-release-1.2-record`, 21 of 21. The interface specification and
the specification state the counters' reset, address bits 1:0, a disabled lane's lock loss, the
packets and frame pulse after a register reset, the backpressure budget in any 9,477 cycles, the
gaps inside a packet, when a symbol is issued, how often the lag rule looks, and the unchecked block
type.

Open:

- The unit benches of the lane, scheduler and ring read connect the patched RTL's new ports, so
  `make unit RELEASE=1.1` no longer builds them against the frozen RTL.
- The ECO script's header comment (`flow/eco_patch.tcl`) still names the elastic buffer's handshake
  alone; it carries both patches. Changing it would change the ECO stage's inputs and its layout's
  build.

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
- `scan_en` reaches its farthest pins in 2.1 ns at SS through a long buffer chain, 34.6 ps inside its
  budget; no stage of the flow repairs its setup, since the repairs run in the functional mode, so
  a later ECO can use up that margin and only the sign-off's shift-mode timing would see it.
- A copy of `scan_en`'s budget that reaches another domain's pins keeps only a crossing's bound of
  two shift periods without clock latency; those pins are timed against their own clock's copy.
- The whole sign-off command took 2 hours 40 minutes on 12 cores in the release run, and 3 hours 27
  minutes in the record run. Its constraint checks end last: the shift mode's constraint audit runs
  on one core and, with `scan_en` free, lists about a hundred times the path starts of the
  functional mode.
- The worst slew is 313.2 ps at SS against Liberty's limit of 320 ps, at an input of one of the
  ECO's cells (the sign-off's electrical check, run `34-release-1.2`).
- `core_clk` skew is 70.4 ps at SS against the limit of 80 ps, and insertion 334.9 ps against
  350 ps: the margins are small.
- 8,924 hold cells, and the timing models' clock-to-output carries no on-chip variation
  (integration notes).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA,
Verilator, Yosys's ABC (`yosys-abc`, the ECO stage's proofs), Python 3 with NumPy, ImageMagick for
the small pictures, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants,coverage` on the release's configuration, the unit benches, the frame_wrap run, synthesis, floorplan and placement of release 1.1's layout with their checks, the floorplan check, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, and the synthesis of the patched RTL |
| `make signoff` | every stage from a clean checkout to GDS, release 1.2's ECO, the project's own checks, the hand-off views and then the whole `signoff run` with `signoff/iwf-eco.toml` (release 1.2's took 4 hours 6 minutes in all, 2 hours 40 of them in the sign-off command on 12 cores, in run `34-release-1.2`); `SIGNOFF_FLAGS=--record` writes the record, and `SIGNOFF_FLAGS=--release` makes a release run, each a run of its own |
| `make final` | release 1.2: release 1.1's layout into `build/flow`, then the ECO into `build/eco` (about 15 and 23 minutes on 8 threads) |
| `make final RELEASE=1.1`, `RELEASE=1.0` | release 1.1's layout into `build/flow`, or release 1.0's, without inferred clock gates, into `build/flow-1.0` (any target of the flow takes `RELEASE`; `signoff/iwf.toml` is their sign-off configuration) |
| `make eco-rtl` | the patched RTL of release 1.2, `rtl/` with `eco/*.patch` applied, into `build/eco/rtl` |
| `make equivalence-eco` | the ECO's final netlist against the patched RTL |
| `make own-checks` | the project's checks on a layout: clock trees, Gray buses, clock-gate enables (`gate-enable-report`), SLVT share, outline, scan shift and the four-state reset run (checks of the project) |
| `make scan-en-report` | a report, not a check, of the paths from `scan_en` in a mode at SS and FF: pins held, timed and unchecked, worst slack and the enable tree's delay (`SCAN_EN_LAYOUT`, `SCAN_EN_SDC`) |
| `make handoff` | GDS, LEF, functional timing models at SS, TT and FF and shift timing models at SS and FF, netlist, SPEF, each mode's SDC and the pin order from the final layout, into the layout's `handoff` folder |
| `make views` | copies the LEF, the five timing models and the pin order from the last hand-off into `views/`, which sign-off's rebuilt check compares |
| `make views-compare` | the timing models beside flat timing of the same layout, a few ports of each interface at SS and FF |
| `make unit` | the unit benches in both simulators, on the release's RTL (13 of 13 pass for release 1.2) |
| `make frame-wrap` | the long bench run with the first frame pulse at frame 1023, in both simulators (about 6 minutes) |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout. `rtl/` holds
the frozen RTL, from which releases 1.0 and 1.1 are built; release 1.2's changes to it stand in
`eco/`. Release 1.0's hand-off views are those committed at 78326bd, release 1.1's those at
d6f7710, and `views/` holds release 1.2's, of the proved ECO's layout (run `32-proved-eco`).

## Documents

- [Specification](doc/specification.rst): function, numbers, size, clocks and resets, FFT
  arithmetic, packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
