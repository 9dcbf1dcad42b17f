# Nesosilicate-IWF

Nesosilicate-IWF (block `iwf`) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. It takes four CPRI option 10 lanes of four 100 MHz NR antenna-carriers each, aligns the
sixteen carriers to one air-interface time in per-carrier ring SRAMs, runs every complete symbol
through one four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block floating
point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is built flat
in ASAP7 at 1.0625 GHz (941 ps) on `core_clk` at SS, 0.63 V, 100 C, with 22 SRAMs.

**Status: not signed off.** The RTL, both testbenches, the constraints of both modes and the flow are
complete at full size, and the design has reached a routed database, GDS and hand-off views. One
whole sign-off has run, on the first routed layout; its misses and the items not yet run again
stand in `signoff/pending` and below. The RTL is not frozen yet.

![routed layout](doc/images/routed.png)

Routed layout, 474.12 x 317.52 um (run `07-routing-and-eco`): sixteen ring SRAMs in two rows with
their pins facing the channels, the pass-through corridor over the western groups, the reorder
SRAMs at the south-east and the FFT in the middle band and east column. The placed picture is
[doc/images/placed.png](doc/images/placed.png).

## Targets and results

Figures come from the commit and run named in each row; runs are recorded in [runs/](runs/).
Figures that rest on the SRAMs' typical-only timing views carry the 10% derate and are estimates.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | func setup slack +72.3 ps at SS, hold +28.0 ps at SS and +10.1 ps at FF (routed, extracted) | `08-first-signoff`, RTL of cc5c936 |
| setup at placement, with scan, derates and uncertainty | WNS no worse than -47 ps | -10.1 ps | `05-placement-at-speed`, 387fa3e |
| FFT input per symbol, 16 carriers | at least 4.0 samples a cycle | 3.999 (4,097 cycles as the bench measures it; see open items) | bench `workload`, 79e08ca |
| aligned end to last packet beat, 16 carriers | at most 5,200 cycles | 4,638 cycles | bench `workload`, 79e08ca |
| carriers | 12 to 18 | 16 | bench `workload`, 79e08ca |
| four-lane alignment, 2.5 us skew, 20 ppm, three symbols | bit match, equal timestamps, no slip | passes | bench `alignment`, 79e08ca |
| synthesized cells, buffers and ties aside | at most 150,000 (1.5 x 100,000) | 169,300 (169,573 cells, 46,225 registers) | `01-first-synthesis`, ce59af0 |
| SLVT share of cells | at most 28% | 8.58% | `08-first-signoff`, RTL of cc5c936 |
| outline, 3:2, starting utilization 53% | 3:2, 53% | core 469.8 x 313.2 um, aspect 1.500, 52.9% planned | `05-placement-at-speed` |
| core_clk insertion, SS / FF | at most 350 ps | 312.1 / 211.3 ps | `08-first-signoff`, RTL of cc5c936 |
| skew in core_clk, SS / FF | at most 80 ps | 37.7 / 26.7 ps | `08-first-signoff`, RTL of cc5c936 |
| core_clk and cfg_clk in one window, SS / FF | at most 80 ps | 53.6 / 27.3 ps | `08-first-signoff`, RTL of cc5c936 |
| rx_clk insertion, worst lane, SS / FF | at most 350 ps | 199.4 / 138.6 ps | `08-first-signoff`, RTL of cc5c936 |
| port registers from their clock's mean, SS / FF | at most 40 ps | 9.6 / 5.9 ps | `08-first-signoff`, RTL of cc5c936 |
| Gray bus bit-to-bit spread, worst, SS / FF | at most 250 ps | 40.5 / 16.4 ps | `08-first-signoff`, RTL of cc5c936 |
| Gray bus source to first synchronizer, worst, SS / FF | at most 700 ps | 141.0 / 66.2 ps | `08-first-signoff`, RTL of cc5c936 |
| static IR drop per rail | at most 3% | not measured by the sign-off yet (the flow's own estimate 2.08% VDD, 2.15% VSS, without the SRAM power) | `08-first-signoff`, RTL of cc5c936 |
| signal routing | M1 to M7 | M2 to M7 | `07-routing-and-eco`, cc5c936 |

## Open items

What is closed: the bench's eleven runs and the second bench's four pass on the RTL, with bit
match against the model in every packet run and the four-lane alignment proof among them; the
mutant draws pass (`signoff run --only bench,mutants`, commit 79e08ca); placement met the -47 ps
target; the routed layout meets functional setup and hold at SS and FF with extracted parasitics;
the clock-tree and Gray-bus targets hold at SS and FF; scan shift through all sixteen chains and
the four-state reset run pass.

What is open (each in `signoff/pending` with its figure):

- Size: 169,300 synthesized cells, buffers and ties aside, against at most 150,000. The plan's
  50,000 cells did not allow for the kit's flops having only an inverted output (about 40,000
  inverters keep register polarity as written) nor for the FFT's 77,700 cells. At 12 carriers the
  count would still be near 150,000, so `NUM_CARRIERS` stays at 16.
- FFT throughput figure: the bench reports 4,097 cycles per symbol in Verilator (3.999 samples a
  cycle) and 4,096 in the simulator. A probe inside the design counted the FFT input and the
  packets' final beats exactly 256 cycles apart, so it is not settled whether the extra cycle is
  in the output path or in the bench's sampling of coincident clock edges.
- The whole sign-off ran once, on the first routed layout, with a design description that named
  only the package: the bench, gate simulation, RTL comparison, power and IR drop did not run in it,
  and DRC did not finish (20 of 308 windows in 70 minutes, with rule classes not yet traced).
  Structure, crossings, electrical and shift-mode slack misses of that run were fixed and have not
  run again.
- Coverage is not measured yet; it joins at RTL freeze.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Verilator,
Python 3 with NumPy, ImageMagick for the small picture, and the installed sign-off command
`signoff`, which is the project's sign-off and is never wrapped or copied here. Synthesis, the
router, the simulator and the equivalence checker are the team's tools; their command lines,
versions and the step each runs are in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests and generated cases, `signoff run --only lock,design,bench,mutants`, synthesis, floorplan and placement with their checks, the floorplan check, equivalence of the placed netlist with the RTL and `signoff run --early` on the placed layout |
| `make signoff` | every stage from a clean checkout to GDS, the ECO stage, the whole `signoff run` and the project's own checks |
| `make cases` | regenerates the expected packets from the reference model |

Build results go to `build/`, which is best a link to a folder outside the checkout.

## Documents

- [Specification](doc/specification.rst): function, numbers, clocks and resets, FFT arithmetic,
  packet layout, budgets.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Units](doc/units.rst), [integration notes](doc/integration.rst),
  [design review](doc/design_review.rst), [verification plan](doc/verification.rst),
  [reference model](doc/model.rst), [project checks](doc/checks.rst).
- [runs/](runs/): the table of runs and a record of each run that decided something.
