# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status: not signed off.** The RTL is frozen at commit df681dd. The design has been taken from a
clean checkout to GDS and hand-off views, and the whole sign-off on that layout (run
`10-frozen-rtl`, 3 hours 9 minutes on 12 cores) ends SIGNOFF FAIL on three items: size, slew at
eight pins, and the lane inputs' budgets in the constraints. Its record check also fails, since no
run has been recorded with `--record` yet. Every other check passes, and so do the project's own
checks on the same layout. What is open stands in `signoff/pending` and below.

![routed layout](doc/images/routed.png)

Routed layout, 474.12 x 317.52 um (run `10-frozen-rtl`): sixteen ring SRAMs in two rows with
their pins facing the channels, the pass-through corridor over the western groups, the reorder
SRAMs at the south-east and the FFT in the middle band and east column. The placed picture is
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Each figure names its run, recorded in [runs/](runs/). Run `10-frozen-rtl` is the layout built from
commit a8ab394 (RTL of df681dd), judged by `signoff run` whole and by the project's checks. Figures
that rest on the SRAMs' typical-only timing views carry the 10% derate and are estimates.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup +4.7 ps at SS; hold +35.3 / +22.4 / +7.7 ps at SS / TT / FF (sign-off, extracted, with OCV) | `10-frozen-rtl` |
| scan shift at 250 MHz | 4 ns | setup +718 ps at SS; hold +2.4 ps and removal +39.4 ps at FF | `10-frozen-rtl` |
| setup at placement, with scan, derates and uncertainty | WNS no worse than -47 ps | -37.3 ps (flow, ideal clocks) | `10-frozen-rtl` |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 4.0 (4,096 cycles) | `10-frozen-rtl` |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,637 cycles | `10-frozen-rtl` |
| carriers | 12 to 18 | 16 | `10-frozen-rtl` |
| four-lane alignment, 2.5 us skew, 20 ppm, three symbols | bit match, equal timestamps, no slip | passes | `10-frozen-rtl` |
| synthesized cells, buffers and ties aside | at most 150,000 (1.5 x 100,000) | 169,640 (169,927 cells, 46,233 registers) | `10-frozen-rtl` |
| coverage, all runs | 90% of lines and branches | 98.5% lines, 96.8% branches (own bench alone) | `10-frozen-rtl` |
| mutants caught by the own bench | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | `10-frozen-rtl` |
| SLVT share of cells | at most 28% | 4.72% | `10-frozen-rtl` |
| outline, 3:2, starting utilization 53% | 3:2 | die 474.12 x 317.52 um, core 469.8 x 313.2 um, aspect 1.500 | `10-frozen-rtl` |
| core_clk insertion, SS / FF | at most 350 ps | 314.3 / 217.7 ps | `10-frozen-rtl` |
| skew in core_clk, SS / FF | at most 80 ps | 32.5 / 27.4 ps | `10-frozen-rtl` |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 44.3 / 27.4 ps | `10-frozen-rtl` |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 185.5 / 132.3 ps | `10-frozen-rtl` |
| port registers from their clock's mean, SS / FF | at most 40 ps | 10.2 / 8.4 ps | `10-frozen-rtl` |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 40.3 / 16.5 ps | `10-frozen-rtl` |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 146.6 / 68.4 ps | `10-frozen-rtl` |
| power, TT, bench workload | (none) | 279.6 mW | `10-frozen-rtl` |
| static IR drop per rail | at most 3% | 1.31% VDD, 1.33% VSS (TT, fed at the M7 pin shapes) | `10-frozen-rtl` |
| DRC | no rule beyond a stock block's | none beyond (308 of 1,536 windows, as the command draws them) | `10-frozen-rtl` |
| signal routing | M1 to M7 | M2 to M7 | `10-frozen-rtl` |

## Open items

What is closed: the bench's eleven runs and the second bench's four pass on the frozen RTL in both
simulators, with bit match against the model in every packet run and the four-lane alignment proof
among them; coverage and both mutant draws pass on the own bench alone; the routed layout meets setup, hold and removal in both modes at SS, TT and FF with extracted parasitics, LVS, DRC, the grid and IR drop;
the clock-tree, Gray-bus, SLVT and outline targets hold; scan shift through all sixteen chains and
the four-state reset run pass on the final netlist.

What is open (each in `signoff/pending` with its figure):

- Size: 169,640 synthesized cells, buffers and ties aside, against at most 150,000. The count is
  set by the 46,233 registers. Each takes an inverter (40,785 in all), because the kit's flops have
  only an inverted output and register polarity is kept for the equivalence checks, and most
  registers with an enable take a multiplexer (24,105 AO32 cells). Clock gates inferred in
  synthesis would remove most of those multiplexers, and the ring writer's per-carrier write
  registers (3,840 flops) could go, but clock gates reshape the trees that now meet their targets,
  so both are left for a change with its own review.
- Slew: eight pins at 324 to 329 ps against 320 at SS, all on nets that the ECO stage reads
  under the limit in its two-corner session, although a session at the slow corner alone reads the
  worst at 350 ps on the same parasitics. A tighter ECO target did not move them, so the ECO's view
  of slew has to be mended first (run `10-frozen-rtl`).
- Lane input budgets: sign-off reads the lane inputs' delays one tree insertion early against the
  mean clock arrival ([8, 958] ps for lane 0 against [150, 1100] ps). The constraints add a second
  hold check from the `rx_clk` edge at the port, because the PHY launches on the clock that it
  drives in, and that entry is the likely cause; a run without it has not been made
  (run `10-frozen-rtl`).

Weaknesses that no check fails on:

- Seven mutants survive that no test at the ports can see (a saturation compare that cannot trip,
  a register file's write edge in zero-delay simulation, reset values that the flush always
  overwrites); the verification plan gives the reason for each.
- The sign-off's RTL comparison rests 1,910 of its 144,283 compare points, all in the FFT's
  rotators, on 20,000 random cycles instead of a proof.
- About 19,000 hold buffers are spread over the stages, at a 15 ps hold margin with scan enable
  free.
- The frame_end run sends the last symbol of frame 1023 across the wrap to frame 0, but with the
  first pulse naming frame 0 and fibres longer than a symbol; a first pulse naming frame 1022 or
  1023 would need half a frame of simulation before the lanes take the end of frame 1023.
- The elastic buffer's flush-handshake guards are reached only by its own unit bench, with a
  synchronizer model that resolves bits late or lengthens one synchronizer; the top-level benches
  never need them. Reset of one side of a buffer alone, which the top never does, can read a stale
  entry (verification plan, section What is not covered).

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 with NumPy, ImageMagick for the small pictures, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, floorplan and placement with their checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` on the placed layout |
| `make signoff` | every stage from a clean checkout to GDS, the ECO stage, the project's own checks, the hand-off views and then the whole `signoff run` (3 hours 9 minutes on 12 cores in run `10-frozen-rtl`); `SIGNOFF_FLAGS='--release --record'` for a release |
| `make handoff` | GDS, LEF, timing models at SS, TT and FF, netlist, SPEF, each mode's SDC and the pin order from the final layout, into `build/flow/handoff` |
| `make views` | copies the LEF, the three timing models and the pin order from the last hand-off into `views/`, which sign-off's rebuilt check compares |
| `make views-compare` | the timing models beside flat timing of the same layout, a few ports of each interface at SS and FF |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout.

## Documents

- [Specification](doc/specification.rst): function, numbers, clocks and resets, FFT arithmetic,
  packet layout, budgets, floorplan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
