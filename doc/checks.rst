Nesosilicate-IWF project checks
===============================

The sign-off command judges timing, layout, equivalence and the testbench. A few targets of the
specification lie outside it: the clock tree's skew and insertion, the Gray pointer buses, the SLVT
share and the outline. Scan shift and a four-state reset run are also ours to test. Each of these has
a short script of its own. Every script writes a report into ``build/checks``, ends it with a PASS or
FAIL line, and makes its make target fail on a miss. A missing input, a query that finds nothing, a
report section that can't be filled and a line that can't be parsed all count as failures.

Checks and limits
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - make target
     - what is measured
     - limit (the specification's)
   * - ``clock-tree-report``
     - skew, from the clock latency at every register and macro clock pin of the routed layout, at
       SS and FF, one session each
     - at most 80 ps within each clock, and every ``core_clk`` and ``cfg_clk`` sink in one 80 ps
       window
   * -
     - insertion delay of ``core_clk`` and each ``rx_clk``
     - at most 350 ps
   * -
     - offset of the port registers (``tu_``, ``dl_``, ``m_axis_``, ``s_axil_``, lanes) from their
       clock's mean arrival
     - at most 40 ps
   * - ``gray-bus-report``
     - each Gray pointer of each lane buffer (write and read side), from the source register to the
       first stage of its synchronizer, at SS and FF
     - bit-to-bit arrival spread at most 250 ps, source to first synchronizer flop at most 700 ps
   * - ``gate-enable-report``
     - the worst setup and hold paths into the enable pins of the clock gates, inferred and
       instantiated, of the routed layout at SS and FF, one session each
     - no negative slack (the functional constraints' own margins), and at least one gate
   * - ``slvt-share``
     - SLVT cells over all standard cells of the routed DEF (or a netlist)
     - at most 28%
   * - ``outline-report``
     - die and core width, height and area, cell and macro area and utilization of the placed DEF
     - width over height 1.5 within 1%, long edges north and south
   * - ``scan-shift``
     - a flush of every scan chain of the stitched netlist in Verilator
     - every bit out of every chain as shifted in, after exactly the chain's length
   * - ``reset-x``
     - the RTL in the four-state simulator through a reset of every domain and 400 core cycles
     - no control output unknown

``make own-checks`` runs them all. The layout checks take ``build/flow/results/6_final.def`` by
default. ``CHECK_DEF`` and ``CHECK_SPEF`` name another layout and its parasitics,
``CHECK_PLACED_DEF`` the placed DEF, ``CHECK_SCAN_NETLIST`` the stitched netlist and
``CHECK_SLVT_DESIGN`` the design whose cells are counted. Without a SPEF the timing reports estimate
parasitics from placement with the platform's wire settings and say so in their header. A SPEF that
leaves a loaded net without parasitics fails.

How the figures are taken
-------------------------

Clock tree. The constraints of the functional mode are read with the tree taken as built and every
clock propagated. A sink's latency is the arrival of its active edge midway between the early and
the late arrival, as the port budgets take it. Skew is the spread of the latencies of one clock, and
insertion the largest of them. Clock gates are no sinks, and SRAM clock pins are. A clock that still
has sinks on its port's net has no tree and fails. Port registers are the first registers behind an
input of the group and the last ones ahead of an output. Their offset is taken from the same mean
arrival that the port budgets count from, over the clock's registers without macros or gates.

Gray buses. The first synchronizer stages are found by name in the flat netlist
(``*.write_pointer_sync.stage`` and ``*.read_pointer_sync.stage`` under each ``lane_ebuf``), and the
source of each bit is traced back through the timing graph. It must be the same buffer's
``write_gray`` or ``read_gray`` register of the same bit, and nothing else. The delay of a bit is its
late arrival at the synchronizer's D pin less the late clock arrival at the source register. The
spread of a bus is its latest late arrival less its earliest early arrival, rise and fall, counted
from the launching clock's edge. The clock part of each arrival is taken midway between early and
late, so that skew between the source registers counts and the derates on the clock path that the
bits share do not. The number of buses must be eight, and a clock whose port's net still reaches a
source or synchronizer register has no tree and fails the report.

Scan enable report. ``make scan-en-report`` is a report, not a check: the sign-off command's timing
judges the paths from ``scan_en``. It reads a layout's netlist and extraction (``SCAN_EN_LAYOUT``,
``build/flow`` by default) with one mode's constraints (``SCAN_EN_SDC``, the shift mode's by default)
in OpenSTA, one session at SS and one at FF, and writes ``build/checks/scan_en_ss.txt`` and
``scan_en_ff.txt``: how many scan flop SE pins and clock-gate test pins the constraints hold by case
analysis, time with a setup or hold check, or leave without one, the worst setup and hold slack on
them, and the delay from the port to the pins. It has no verdict, so it was not run on a bad input.

Clock-gate enables. The functional constraints are read as for the clock tree, with the extracted
parasitics. The enable pins are the ``ENA`` pins of every ``ICG`` cell; a gate's enable is captured
at the gate's clock pin, a gate's delay ahead of its registers. For setup and for hold the worst
paths into these pins are listed, five for each clock, with their start points. The report names
how many enable pins belong to gates that synthesis inferred (``clockgate$*``). It fails on a
negative slack, on a layout with no enable pin, and when no setup or no hold path reaches them.

SLVT share. Cells are counted by their threshold flavour (``_R``, ``_L``, ``_SL``, ``_SRAM``). Tap,
fill and decap cells and the SRAMs are not counted. A cell of any other name fails the check.

Outline. The die is the DEF's die area and the core is the bounding box of its rows. Utilization is
standard cell and macro area over core area, with tap, fill and decap cells left out, and is
reported together with the figure outside the macros.

Scan shift. Each chain is traced in the netlist from its ``scan_in`` port through buffers and
inverters to the next scan flop's SI pin, and from that flop's QN onwards, until its ``scan_out`` port
is reached. Each link must reach exactly one scan input, every scan flop must sit on exactly one
chain, and the inversions along the way give the chain's polarity. Cell models are written from the
kit's Liberty. Liberty leaves the clock gate's latch out, so the script writes that model itself. In
the testbench every clock port takes one 250 MHz clock, ``test_mode`` and ``scan_en`` are high and
the resets are released. A random pattern is shifted for the longest chain's length plus 256 cycles,
and each chain's output is compared bit by bit with its input, its own length earlier.

Reset run. All resets are asserted with the clocks running and the inputs idle, then released, and
the block runs 400 core cycles and answers one register read. From halfway through the reset, at
every falling core edge, the readies, valids, ``m_axis_tlast``, ``m_axis_tkeep``, ``irq``,
``s_axil_bresp``, ``s_axil_rresp``, ``scan_out`` and ``dl_out`` must be known. ``m_axis_tdata`` and
``s_axil_rdata`` are checked only while their valid is high. Before stitching, ``scan_out`` is tied
low in the RTL and is known anyway.

How each check was seen to fail
-------------------------------

Each script was run on inputs that are wrong on purpose, kept outside the repository. The layout
checks used a small test layout with four elastic buffers, a clock gate and port registers, taken
through placement, scan and clock tree synthesis, and a placed layout of the full block, before and
after a stock clock tree.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - bad input
     - outcome
   * - ``clock-tree-report``
     - the test layout, whose ``cfg_clk`` tree is 100 ps shorter than the ``core_clk`` tree
     - FAIL, window of 105.7 ps at SS
   * -
     - the placed block with a stock clock tree and no balancing of ``core_clk`` and ``cfg_clk``
     - FAIL, ``core_clk`` skew 329.7 ps and insertion 1,117 ps at SS
   * -
     - the placed block before clock tree synthesis
     - FAIL, no tree on any clock, skew and insertion over their limits
   * -
     - a layout file that does not exist, or a setting left out
     - FAIL, with the missing input named
   * -
     - the block's layout with the test layout's SPEF
     - FAIL, 60,715 loaded nets without parasitics
   * - ``gray-bus-report``
     - the test layout with synchronizer bit 1 fed from Gray bit 0
     - FAIL, the bit is reached from the wrong register
   * -
     - the block with that tree and the first synchronizer stage of one write pointer bit moved
       to the far corner of the die
     - FAIL, 1,573 ps from the source and a spread of 1,469 ps at SS
   * -
     - a placed layout before clock tree synthesis
     - FAIL, no tree on the pointers' clocks
   * - ``gate-enable-report``
     - release 1.1's routed layout with the functional constraints' ``core_clk`` period cut from
       941 to 500 ps
     - FAIL at SS, the 5 listed core_clk enable paths at -267.9 to -260.3 ps
   * - ``slvt-share``
     - a netlist with every RVT cell renamed to SLVT
     - FAIL, 98.2%
   * -
     - a netlist with a line that is no Verilog statement, and a DEF whose component count is wrong
     - FAIL, the line or count is named
   * - ``outline-report``
     - the placed DEF with its die turned upright (285 x 426 um)
     - FAIL, aspect 0.67, long edges east and west
   * -
     - a DEF whose component count is wrong
     - FAIL, the count is named
   * - ``scan-shift``
     - the test layout's netlist with one scan flop's SE tied low
     - FAIL, 155 of 333 bits of chain 5 wrong
   * -
     - the same with one SI moved onto another chain's net
     - FAIL, the chain branches
   * -
     - a netlist that does not exist
     - FAIL, the missing input named
   * - ``reset-x``
     - the register file with the reset of ``bvalid`` removed
     - FAIL, ``s_axil_bvalid`` unknown from the release on
   * -
     - the stream output with the reset of its valid flag removed
     - FAIL, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tkeep`` unknown
