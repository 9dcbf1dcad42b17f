Nesosilicate-IWF integration notes
==================================

The block ``iwf`` is one flat hard macro in ASAP7, 474.12 x 317.52 um, a 3:2 rectangle with its long
edges north and south. The four lane PHYs sit along its north edge, the Ethernet MAC and the downlink
converter on the south, and the configuration bus and the timing unit on the west. The downlink bus
runs straight through the block from south to north. What the ports carry is in the interface
specification, and the function behind them in the specification. This note says what the chip must
provide and what it may rely on.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with one ECO that carries two patches to the frozen RTL
(specification, RTL freeze): the elastic buffers' flush handshake (units document, Elastic buffer
flush) and the issued windows (units document, Issued windows and rejoin). Its shift constraints
time ``scan_en``. The README gives its status and the run that signs it off. For the chip it
changes:

* Nothing at the pins. The outline, the supply pins, every signal pin's shape, layer and position
  and the pin order are release 1.1's, and the rebuilt ``views/iwf.lef`` and ``views/iwf_pins.csv``
  are byte for byte release 1.1's.
* Reset behaviour. A lane reset, a core reset, or both in any order, length and spacing, now
  always empty the lane's buffer from both sides, and the core never reads an entry written before
  the later reset, nor one entry twice. Before, a lane reset on its own, or two resets of one side
  close together, could pass one stale entry to the core. The chip's reset rules (Resets, below)
  are unchanged. A flush takes about 20 ns, far less than a lane needs to lock again.
* Symbols issued before a lane event. A symbol issued before a lane reset, a lock loss, an offset
  write or a lane disable is now sent whole, bit for bit, for that lane's carriers, and
  ``DROP_COUNT`` does not count them. Before, a lane reset dropped and counted them when the air
  index lay in frames 512 to 1023, and an air index that moved back after the symbol was issued
  overwrote its ring window. The lane's carriers join again only once their issued windows have
  been read, so they can miss the next symbol as well (specification, Carriers, join index and
  tracking).
* ``scan_en`` is timed in the shift mode. The shift constraints (``iwf_shift.sdc``) hold only
  ``test_mode`` and give ``scan_en`` its budget of 40% of the shift period against ``core_clk`` and
  each ``rx_clk``, so every scan flop's SE pin and every clock gate's test pin has setup and hold
  against its own clock. The shift timing models ``iwf_shift_ss.lib`` and ``iwf_shift_ff.lib`` carry
  those arcs (Ports and budgets). In release 1.1 both modes held ``scan_en`` constant, and no path
  from it was timed. Inside the block it reaches its farthest pins 34.6 ps inside that budget at SS.
* Spare cells. 455 spare cells in 35 groups stand over the core for later fixes in metal alone
  (specification, Floorplan and clock trees). Their 35 flops are on their domains' clock trees and
  scan chains, together with the ECO's 32 new registers, so some chains are a few flops longer
  than in release 1.1. The spares' gate inputs are tied low and their outputs are open.
* Timing. The worst setup slack at SS is +10.2 ps against release 1.1's +76.3 ps, inside the block
  on a lane's written index, which the issued-window patch extends; hold is +9.6 ps at FF, as
  before. ``core_clk`` arrives within 334.9 ps at SS and 219.5 ps at FF with a skew of 70.4 and
  37.1 ps (337.0 / 220.7 ps and 70.8 / 36.8 ps in release 1.1), and the lane clocks' worst
  insertion rises from 197.0 to 208.2 ps at SS and from 133.8 to 145.0 ps at FF. The ports'
  registers sit within 15.6 ps of their clock's mean at SS and 14.9 ps at FF. The timing models are
  rebuilt from the new layout, and the views-compare table below is made on them.
* Power: 88.6 mW in the standard cells at TT on the bench workload, against release 1.1's 88.4 mW
  (Power and IR drop).

Release 1.1
-----------

Release 1.1 (specification, Release) is release 1.0's RTL with 974 clock gates that synthesis
infers for load-enabled registers, each gate's branch a small tree of its own. Its layout is the one
that main builds with ``RELEASE=1.1`` (built first at bb65a04, run record Recorded whole sign-off of
the tree trials' layout), and the release run signed it off (run record Release 1.1). For the chip it
changes:

* Nothing in the outline (474.12 x 317.52 um), the supply pins, the pin regions or any pin's
  edge and layer. The pin placer placed the pins anew within the same regions, though: 935 of
  1,107 signal pins moved against release 1.0's pin order, by a median of 0.6 um, and by up to
  37 um in lane 2, 60 um among the ``s_axil`` pins, 75 um among the resets and 150 um among the
  ``m_axis`` pins. Take ``views/iwf_pins.csv`` and ``views/iwf.lef`` of the release that the chip
  builds with. Release 1.1 does not hold release 1.0's pin positions; a trial that held them all
  closed timing and routed clean (run record Pin-hold trial), and would be a new layout.
* Clock insertion: ``core_clk`` arrives at its sinks from 266.2 to 337.0 ps at SS (mean 291.3 ps)
  and from 183.9 to 220.7 ps at FF (mean 198.8 ps), against 321.2 ps and 221.9 ps at most in
  release 1.0; its skew is 70.8 ps at SS and 36.8 ps at FF (33.9 and 27.6 in release 1.0), within
  the specification's 80 ps. The lane clocks arrive within 197.0 ps at SS. The ports' registers sit
  within 12.3 ps of their clock's mean at FF, so the port budgets, which count from the mean, change
  by the mean's move only; the timing models carry it.
* In shift mode (``scan_en`` = 1) every gate is open through its test pin, as the RTL's own gates
  were, so the chains and their lengths are unchanged.
* The timing models, netlist and parasitics are those of the new layout, and the views-compare
  table below is made on them (run ``24-release-1.1``).
* Power: 88.4 mW in the standard cells at TT on the bench workload, against 107.8 mW (Power and IR
  drop).

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into the ``handoff`` folder of the
flow's build folder (``build/flow/handoff``). The abstract, the five timing models and the pin order
are also kept in ``views/``, each with a first line that names its generator. ``make views`` copies
them there from the last hand-off, and the sign-off command's rebuilt check holds the committed
copies equal to the ones just built. The GDS, netlist and parasitics are build outputs only.

===================== ================================ ==================================================
view                  file                             how it is made
===================== ================================ ==================================================
layout                ``iwf.gds``                      the final DEF streamed out and merged with the
                                                       standard cells' layouts
abstract              ``iwf.lef`` (``views/``)         outline, signal pins on their layers, supply pins
                                                       on the M7 straps, and obstructions over M1 to M7
timing models         ``iwf_ss.lib``,                  functional mode from the routed block with its
                      ``iwf_tt.lib``,                  parasitics, one session for each corner (SS 0.63 V
                      ``iwf_ff.lib`` (``views/``)      100 C, TT 0.70 V 25 C, FF 0.77 V 0 C)
shift timing models   ``iwf_shift_ss.lib``,            shift mode (``iwf_shift.sdc``) in the same way,
                      ``iwf_shift_ff.lib``             at SS and FF, with the arcs of ``scan_en``
                      (``views/``)
netlist               ``iwf.v``                        final netlist with scan chains and SRAM instances
parasitics            ``iwf_max.spef``,                the extraction of the final layout, named by
                      ``iwf_min.spef``                 corner
constraints           ``iwf_func.sdc``,                each mode's constraints with their comments, and
                      ``iwf_shift.sdc``                each clock's mean arrival resolved to a register
                                                       clock pin of this layout
pin order             ``iwf_pins.csv`` (``views/``)    every signal pin with its interface, edge, layer
                                                       and position, from the final DEF
reports               ``clock_tree.rpt``,              the project's clock-tree and Gray-bus reports at
                      ``gray_bus.rpt``                 SS and FF
===================== ================================ ==================================================

What the views leave out:

* The kit has no layout for any of the four memory macros (``fakeram7_256x256``,
  ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64``). Their 22 instances are empty
  cells in ``iwf.gds``, and ``iwf_gds_empty_cells.txt`` lists them. The chip must merge the memories'
  own layouts before DRC and LVS.
* The memories' timing views are typical only, and serve at every corner. Every timing figure that
  passes through an SRAM or register file, in the models and in sign-off, is therefore an estimate,
  and the constraints derate those macros by 10% in place of 5%.
* The kit has one set of extraction rules, so both SPEF files hold the same extraction, and the TT
  model uses it too.
* The models are written without the ports' driving cell, which would otherwise count into every
  arc, and with no source latency at the clock pins. The chip adds its own drivers and clock latency.
  The models leave out path exceptions that name ``-through`` or ``-to`` points, so they can be
  slightly tighter than the block's own timing.
* The functional models hold ``scan_en`` and ``test_mode`` at 0, so they have no arc on either. The
  shift models hold ``test_mode`` at 1 and leave ``scan_en`` free. They give its setup and hold
  against each clock pin that it reaches, besides the ``scan_in`` and ``scan_out`` arcs, so a chip
  timed with them checks ``scan_en`` as sign-off does (Ports and budgets). They have no TT view.
* The models' clock-to-output arcs carry no on-chip variation. The chip must derate the block's
  cell delays as it derates any cell's, 5% at sign-off.

``make views-compare`` sets a few ports of each interface in the SS and FF models beside flat timing
of the same layout (netlist, parasitics and the functional constraints), and writes the table
(``views_compare.txt``) into the hand-off folder. On release 1.2's models (run record Release 1.2),
the setup and hold of the 10 compared inputs agree with flat timing within 6 ps at SS and FF. The
latest clock-to-output of the 6 compared outputs reads 14 to 32 ps early and the earliest 13 to 28
ps late, which is the 5% derate that the arcs leave out (release 1.1's models gave the same bounds,
and release 1.0's inputs within 9 ps, outputs 15 to 35 ps early and 11 to 32 ps late):

=================== ============ ============ ============ ============
output (ps)         model SS     flat SS      model FF     flat FF
=================== ============ ============ ============ ============
``m_axis_tvalid``   400 to 589   380 to 615   261 to 367   248 to 383
``s_axil_rdata[0]`` 552 to 582   524 to 611   332 to 343   316 to 360
``dl_out[0]``       497 to 532   472 to 559   303 to 317   288 to 333
=================== ============ ============ ============ ============

Clocks at the boundary
----------------------

============== ============== ============ =========================================================
clock          frequency      source       what the chip provides
============== ============== ============ =========================================================
``core_clk``   1.0625 GHz     gateway PLL  main clock
``cfg_clk``    531.25 MHz     same PLL     synchronous 2:1, each rising edge aligned with a
                                           ``core_clk`` rising edge at the pins
``rx_clk0..3`` 368.64 MHz     lane PHY     the clock on which that lane's PHY launches its data,
                                           asynchronous to all others
============== ============== ============ =========================================================

In test mode every clock pin is driven at 250 MHz with ``test_mode`` at 1, and ``scan_en`` selects shift
(1) or capture (0).

Inside the block every ``core_clk`` and ``cfg_clk`` sink lies in one 80 ps window at SS and FF, and
the insertion delay is at most 350 ps for ``core_clk`` and for each ``rx_clk``. That window assumes
aligned edges at the two pins, so any phase error between them adds to the skew directly. The chip
should route the two clocks to the block as a matched pair and carry any residual error in its own
budget. The timing models give the insertion at each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), so that the chip can balance its own tree against it.

The ``rx_clk`` domains may run up to 20 ppm off nominal, which the elastic buffers absorb. A lane
whose clock stops does not halt the others, because its carriers are untracked once they lag by more
than ``LAG_LIMIT`` samples.

Ports and budgets
-----------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. A
budget is the delay outside the block, counted either from the clock edge at the block's clock pin
or from the clock's mean arrival at the block's registers. The lane inputs count from the pin,
because the PHY launches on the clock that it drives into the block. Every other port counts from
the mean arrival, and its registers are clocked within 40 ps of that mean at SS and FF. Seen from
the clock pin, such a budget moves later by the clock's mean insertion delay. The timing models
already contain this, so a chip timed with them needs no correction.

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 10 18 12

   * - interface
     - edge
     - ports
     - clock
     - ``func`` budget (max, min)
     - counted from
   * - lanes
     - north, each lane above its rings
     - ``laneL_data[63:0]``, ``laneL_header[1:0]``, ``laneL_valid``, ``rx_clkL`` (``L`` = 0 to 3)
     - ``rx_clkL``
     - in 1,100 ps, 150 ps
     - ``rx_clkL`` pin edge
   * - eCPRI out
     - south, east part
     - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - ``core_clk``
     - out 420 ps, 0; ``tready`` in 420 ps, 0
     - mean arrival
   * - pass-through
     - ``dl_in`` south, ``dl_out`` north
     - ``dl_in[263:0]``, ``dl_out[263:0]``
     - ``core_clk``
     - in and out 330 ps, 0
     - mean arrival
   * - configuration
     - west
     - ``s_axil_*`` (AXI4-Lite, 32-bit), ``irq``
     - ``cfg_clk``
     - in and out 1,030 ps, 0
     - mean arrival
   * - timing unit
     - west
     - ``tu_frame_pulse``, ``tu_frame_number[9:0]``
     - ``core_clk``
     - in 470 ps, 0
     - mean arrival
   * - clocks
     - south edge centre
     - ``core_clk`` and ``cfg_clk``, side by side
     -
     -
     -
   * - resets
     - west
     - ``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n0..3``
     - none
     - asynchronous, see below
     -
   * - test
     - east
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain's clock
     - 40% of that clock's period
     - mean arrival
   * - supplies
     - M7 top straps
     - ``VDD``, ``VSS``
     -
     -
     -

In shift mode every port, the lanes included, has 40% of the 4,000 ps period (1,600 ps) in and out,
counted from the mean arrival of its own clock. The lane resets count from ``core_clk`` there,
since the core's copy of each lane reset has the later tree. The scan chains are 0 to 10 on
``core_clk``, 11 on ``cfg_clk`` and 12 to 15 on ``rx_clk0..3``, and in functional mode their ports
take 40% of that clock's period (376, 753 and 1,085 ps).

``scan_en`` is held at 0 in functional mode and timed in shift mode, where only ``test_mode`` is
held. When the tester switches it between shift and capture, it must reach every scan flop's SE pin
and every clock gate's test pin before the next edge of that register's clock. Its budget is 1,600
ps, minimum 0, counted from the mean arrival of the register's own clock: from ``core_clk`` for the
``core_clk`` and ``cfg_clk`` registers, which share one window, and from ``rx_clkL`` for lane ``L``.
The chip must therefore meet it against every clock. A copy that reaches another domain's registers
keeps only a bound of two shift periods without clock latency, like a crossing, since the copy of
those registers' own clock times them. Sign-off checks setup and hold on all these pins at SS and FF,
and the shift timing models carry the same arcs. ``test_mode`` is static and is not timed.

Each reset input has one ``core_clk`` period (941 ps) from the pin to every synchronizer, with no
removal check. From ``core_rst_n`` to the ``m_axis`` outputs and from ``cfg_rst_n`` to the
``s_axil`` outputs and ``irq`` the bound is one period of the domain plus the output budget, since
a reset closes the handshakes at once.

``dl_in`` and ``dl_out`` occupy the same x range on the south and north edges, over the ring columns
of lane groups 0 and 1, so the downlink converter and its receiver should line up with it.

Pins and routing layers
-----------------------

Signals and clocks are routed on M2 to M7, and M1 carries only the cells' own wiring and the rails.
The abstract obstructs M1 to M7 over the whole outline, with the pins lying on those layers. M8 and
M9 are left free for the chip, which reaches the supply pins on the M7 straps from M8.

The signal pins are on M5 along the north and south edges and on M4 along the west and east
edges. The committed pin order (``views/iwf_pins.csv``) lists each pin with its interface group
(``lane0`` to ``lane3``, ``m_axis``, ``s_axil``, ``tu``, ``dl_in``, ``dl_out``, ``clock``, ``reset`` and
``test``), direction, edge, layer and position in um. The rows run edge by edge (north, east, south,
west), and along each edge from west to east or from south to north.

Resets
------

Each reset is active low and may be asserted at any time, with no relation to its clock. The block
releases it through a synchronizer in its own domain, so the chip needs no synchronizer of its own.
The port handshakes (``s_axil_*ready``, ``m_axis_tvalid``) fall at once when a reset is asserted, and
rise four clock edges after it is released. Every other register takes its reset synchronously,
three edges after assertion, so a domain's clock must be running for the reset to act.

The chip must hold each reset low for at least four cycles of every running clock that it reaches:
``core_rst_n`` reaches ``core_clk`` and every ``rx_clk``, ``cfg_rst_n`` reaches ``cfg_clk`` and
``core_clk``, and ``rx_rst_nL`` reaches ``rx_clkL`` and ``core_clk``. No order is required between
the domains. At power-up, assert every reset with the clocks running and release them in any order.
The core side of a lane reset acts even while that lane's clock is stopped, and a lane whose clock
stays stopped shows no lock after the release.

=============== ======================================================================================
reset           what it does alone
=============== ======================================================================================
``rx_rst_nL``   Drops lane ``L``'s lock, empties its elastic buffer from both sides and untracks its
                carriers. They rejoin at the first symbol after the lane has locked and chosen its
                frame again.
``core_rst_n``  Empties every elastic buffer, clears the scheduler, the FFT, the output and every
                counter, and every lane locks again after the release. ``m_axis_tvalid`` falls at
                once, so a packet in flight is cut. The timing unit's frame and position are kept,
                and carriers rejoin within a symbol of release. ``dl_out`` is not disturbed.
``cfg_rst_n``   Returns every register but the counters to its default, which disables every lane
                and carrier, and clears the timing unit until the next pulse that it takes. The
                symbol already complete is sent and the output stops at its end, so no packet is
                cut.
=============== ======================================================================================

The MAC's receiver must share ``core_rst_n``. AXI4-Stream needs ``tvalid`` low in reset, so a packet
cut by a core reset ends without ``tlast``, and a MAC that stayed out of reset would join it to the
next packet. To stop the output cleanly without a reset, clear ``CARRIER_ENABLE``, and the block
finishes the packet in flight.

After a register reset no lane can choose its frame until the timing unit has taken a
``tu_frame_pulse`` (Timing unit, below), so nothing is sent before that pulse.

Lane PHY timing
---------------

Each lane delivers one 64B/66B-decoded word per ``rx_clkL`` cycle, in the format given in the
specification (CPRI lane format). Data must be valid at the block's pins from 150 ps to 1,100 ps after
the ``rx_clkL`` edge at the pin. The capturing flops see that edge only after the lane tree's
insertion delay, and the block meets hold for this itself, with delay that the router added on the
inputs where needed. The chip must keep the clock and data wiring from the PHY to the pins matched
well enough that the 150 ps minimum still holds at the pins.

Pass-through
------------

``dl_out`` is ``dl_in`` delayed by exactly two ``core_clk`` cycles at all times, in reset and out
of it. Its registers have no reset, so ``dl_out`` is unknown after power-up until ``dl_in`` has been
driven for two ``core_clk`` edges. The two registers sit in the middle of the block, under the
corridor that carries the bus over the rings, and the downlink path must count both cycles.

Timing unit
-----------

``tu_frame_pulse`` is high for one ``core_clk`` cycle at the start of each 10 ms frame, with the
number of the starting frame on ``tu_frame_number``. A missing pulse is bridged, since the block
steps to the next frame by itself after 1,228,800 samples. The pulse only sets which frame number each
lane takes when it locks, with half a frame of tolerance either way. The air time of every sample
comes from the lane's own frame position and ``LANE_OFFSET``, so the pulse's phase against the air
interface is not critical and a small frequency error of ``core_clk`` does no harm. The pulse has no
ready, so one that comes just after a register reset is ignored (interface specification, Requests
that meet), and the timing unit waits for the next.

Output rate and backpressure
----------------------------

Each packet is 1,880 bytes in 118 beats, one per carrier and symbol, with gaps between its beats
(interface specification, Backpressure). Without backpressure the 16 packets of a symbol leave 256
cycles apart, which is 62.4 Gbit/s for about 3.9 us, and the average over a symbol of 8.92 us is
27 Gbit/s. A MAC that drains more slowly than the burst can hold ``m_axis_tready`` low at any beat,
and ``tdata``, ``tkeep`` and ``tlast`` then hold.

A low ``tready`` stalls the FFT once both reorder banks are full, and the ring buffers take the stall.
The ring's slack leaves about 1,780 cycles of stall in each symbol (specification, Timeline and
budgets). The interface specification (Backpressure) states the ``tready`` patterns that lose
nothing. Beyond them the block drops whole carrier-symbols at their turn, counts them in
``DROP_COUNT`` and sets bit 1 of ``IRQ_STATUS``. Backpressure never cuts a packet.

With preamble, gap and FCS a symbol's 16 frames take 30,464 bytes on the wire, 27.3 Gbit/s on
average, so a 25GbE MAC is too slow. A 50GbE MAC sends them in about 5,180 ``core_clk`` cycles
against the 4,096 in which the FFT makes them, so it stalls the FFT by up to about 1,100 cycles a
symbol. That is within the slack, but it leaves only about 400 cycles of the 1,500-cycle budget
(interface specification, Backpressure) for pause frames and other stalls.

Constraints by mode
-------------------

The block is signed off in two modes, ``func`` and ``shift``, each with its own SDC. Both are timed
at the slow corner (SS, 0.63 V, 100 C, maximum RC) and the fast corner (FF, 0.77 V, 0 C, minimum RC)
with 5% on-chip variation on cells and wires. The hand-off SDC of each mode is the committed file
with its comments, which give the reason for every exception. Only the mean clock arrival, which the
block's own files take from the sign-off command's timing helper, is replaced by the register clock
pin of this layout that stands for it, and ``make handoff`` checks that the file reads back to the
same constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - item
     - ``func``
     - ``shift``
   * - clocks
     - ``core_clk`` 941 ps, ``cfg_clk`` 1,882 ps edge-aligned with it, ``rx_clk0..3`` 2,712 ps
     - every clock port 4,000 ps (250 MHz)
   * - uncertainty
     - setup 3% of each period (28.3, 56.5 and 81.4 ps), hold 8 ps
     - setup 120 ps, hold 8 ps
   * - mode pins
     - ``test_mode`` and ``scan_en`` at 0
     - ``test_mode`` at 1, so the reset synchronizers pass their input. ``scan_en`` is free: at 1 it
       shifts and opens the clock gates through their test pin, at 0 it captures
   * - port delays
     - as in the port table
     - 40% of the period on every port, and on ``scan_en`` against ``core_clk`` and each
       ``rx_clk``: the copy of a register's own clock (``core_clk`` for ``cfg_clk``) times it with
       setup and hold, and a copy that crosses to another domain keeps a bound of two shift periods
       without clock latency
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` and a false hold path on each crossing, never a clock
       group. The crossings are the Gray pointers (700 ps), the elastic buffer data, the settings
       into the lanes, lane status and the reset inputs.
     - the same bounds and false hold paths as in ``func``, since the lane clocks stay
       asynchronous to ``core_clk`` while they shift
   * - ``cfg_clk`` and ``core_clk``
     - timed as synchronous, with no exception
     - as every other clock
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` and 10 fF on every port
     - the same

Power and IR drop
-----------------

At TT with the testbench's sustained workload the block takes 279.2 mW, and the static drop inside
the block is 1.31% on VDD and 1.33% on VSS (run records Recorded whole sign-off of the release
layout and Release 1.0). The SRAM power in that analysis is the specification's: 5 mW for each
256x256 SRAM, 3 mW for each 256x128 and 2 mW for each register file, 94 mW in all. Since the
memories' views are typical only, the power figure is an estimate.

Release 1.1 takes 88.4 mW in its standard cells on the same workload (107.8 mW in release 1.0)
and the same SRAM power, 259.7 mW in all, and its static drop is 1.31% on VDD and 1.21% on VSS
(run record Recorded whole sign-off of the tree trials' layout).

Release 1.2 takes 88.6 mW in its standard cells on the same workload and the same SRAM power,
260.0 mW in all, and its static drop is 1.31% on VDD and 1.21% on VSS (run record Release 1.2).

The specification allows a static drop of 3% on each rail, measured inside the block from its supply
pins on the M7 straps to every cell and SRAM pin, and the block takes that whole 3%. In the chip the
drops of the levels add, since a cell in the block sees the chip grid's drop up to the block's pins
plus the block's own. The chip must budget its own grid's drop to these pins on top, at the block's
current from the power figure above. For example, a chip that allows 5% at every cell has 2% left
for its grid up to the block's pins.
