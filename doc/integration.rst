Nesosilicate-IWF integration notes
==================================

The block ``iwf`` is one flat hard macro in ASAP7, a 3:2 rectangle with its long edges north and
south. The four lane PHYs sit along its north edge, the Ethernet MAC and the downlink converter on the
south, and the configuration bus and the timing unit on the west. The downlink bus runs straight
through the block from south to north. What the ports carry is in the interface specification, and
the function behind them in the specification.

Ports
-----

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF. Port
delays count from the clock's mean arrival at the block's port registers, which are clocked within
40 ps of that mean at SS and FF. The pin order file gives each pin's edge, layer and position.

.. list-table::
   :header-rows: 1
   :widths: 12 18 40 10 20

   * - interface
     - edge
     - ports
     - clock
     - budget at the pins
   * - lanes
     - north, each lane above its rings
     - ``laneL_data[63:0]``, ``laneL_header[1:0]``, ``laneL_valid``, ``rx_clkL`` (``L`` = 0 to 3)
     - ``rx_clkL``
     - valid from 150 ps to 1,100 ps after the ``rx_clkL`` edge
   * - eCPRI out
     - south, east part
     - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - ``core_clk``
     - out 420 ps, ``tready`` in 420 ps
   * - pass-through
     - ``dl_in`` south, ``dl_out`` north
     - ``dl_in[263:0]``, ``dl_out[263:0]``
     - ``core_clk``
     - 330 ps in and out
   * - configuration
     - west
     - ``s_axil_*`` (AXI4-Lite, 32-bit), ``irq``
     - ``cfg_clk``
     - 1,030 ps in and out
   * - timing unit
     - west
     - ``tu_frame_pulse``, ``tu_frame_number[9:0]``
     - ``core_clk``
     - 470 ps in
   * - clocks
     - south edge centre
     - ``core_clk`` and ``cfg_clk``, side by side
     -
     -
   * - resets
     - west
     - ``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n0..3``
     - none
     - asynchronous
   * - test
     - east
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain's clock
     - 40% of the period
   * - supplies
     - M7 top straps
     - ``VDD``, ``VSS``
     -
     -

``dl_in`` and ``dl_out`` occupy the same x range on the south and north edges, over the ring columns
of lane groups 0 and 1, so the downlink converter and its receiver should line up with it.

Clocks
------

============== ============== ============ =========================================================
clock          frequency      source       relation
============== ============== ============ =========================================================
``core_clk``   1.0625 GHz     gateway PLL  main clock
``cfg_clk``    531.25 MHz     same PLL     synchronous 2:1, each rising edge aligned with a
                                           ``core_clk`` rising edge at the pins
``rx_clk0..3`` 368.64 MHz     lane CDR     the clock on which the PHY launches that lane's data,
                                           asynchronous to all others
============== ============== ============ =========================================================

Inside the block every ``core_clk`` and ``cfg_clk`` sink lies in one 80 ps window at SS and FF, and
the insertion delay is at most 350 ps for ``core_clk`` and for each ``rx_clk``. That window assumes
aligned edges at the two pins, so any phase error between them adds to the skew directly. The chip
should route the two clocks to the block as a matched pair and carry any residual error in its own
budget.

The ``rx_clk`` domains may run up to 20 ppm off nominal, which the elastic buffers absorb. A lane
whose clock stops does not halt the others, because its carriers are untracked once they lag by more
than ``LAG_LIMIT`` samples.

Resets
------

Each reset is active low and may be asserted at any time, with no relation to its clock. The block
releases it through a synchronizer in its own domain, so the chip needs no synchronizer of its own.
The port handshakes (``s_axil_*ready``, ``m_axis_tvalid``) fall at once when a reset is asserted, and
rise four clock edges after it is released. Every other register takes its reset synchronously, so
a domain's clock must be running for the reset to act. A lane reset therefore reaches the lane's
receive side only while its CDR clock runs, although the core side drops the lane within a few
``core_clk`` cycles.

=============== ======================================================================================
reset           what it does alone
=============== ======================================================================================
``rx_rst_nL``   Drops lane ``L``'s lock, empties its elastic buffer from both sides and untracks its
                carriers. They rejoin at the first symbol after the lane has locked and chosen its
                frame again.
``core_rst_n``  Empties every elastic buffer, clears the scheduler, the FFT, the output and every
                counter. ``m_axis_tvalid`` falls at once, so a packet in flight is cut. The timing
                unit's frame and position are kept, and carriers rejoin within a symbol of release.
                ``dl_out`` is not disturbed.
``cfg_rst_n``   Returns every register to its default, which disables every lane and carrier, and
                clears the timing unit until its next pulse. The packet in flight finishes and the
                output stops at the packet boundary.
=============== ======================================================================================

The MAC's receiver must share ``core_rst_n``. AXI4-Stream needs ``tvalid`` low in reset, so a packet
cut by a core reset ends without ``tlast``, and a MAC that stayed out of reset would join it to the
next packet. To stop the output cleanly without a reset, clear ``CARRIER_ENABLE``, and the block
finishes the packet in flight.

After a register reset no lane can choose its frame until the first ``tu_frame_pulse``, so nothing
is sent before that pulse.

Lane PHY timing
---------------

Each lane delivers one 64B/66B-decoded word per ``rx_clkL`` cycle, in the format given in the
specification (CPRI lane format). Data must be valid at the block's pins from 150 ps to 1,100 ps after
the ``rx_clkL`` edge at the pin. The PHY launches on the clock that it drives into the block, so data
can change 150 ps after the edge at the pin while the capturing flops see that edge only after the
tree's insertion delay. The block meets hold for this itself. Its constraints check the lane inputs a
second time against the edge at the port with the tree propagated, and the router adds delay on the
inputs where needed. The chip must keep the clock and data wiring from the PHY to the pins matched
well enough that the 150 ps minimum still holds at the pins.

Timing unit
-----------

``tu_frame_pulse`` is high for one ``core_clk`` cycle at the start of each 10 ms frame, with the
number of the starting frame on ``tu_frame_number``. A missing pulse is bridged, since the block
steps to the next frame by itself after 1,228,800 samples. The pulse only sets which frame number each
lane takes when it locks, with half a frame of tolerance either way. The air time of every sample
comes from the lane's own frame position and ``LANE_OFFSET``, so the pulse's phase against the air
interface is not critical and a small frequency error of ``core_clk`` does no harm.

Output rate and backpressure
----------------------------

Each packet is 1,880 bytes in 118 beats, one per carrier and symbol. Without backpressure the 16
packets of a symbol leave 256 cycles apart, which is 62.4 Gbit/s for about 3.9 us, and the average
over a symbol of 8.92 us is 27 Gbit/s. A MAC that drains more slowly than the burst can hold
``m_axis_tready`` low at any beat, and ``tdata``, ``tkeep`` and ``tlast`` then hold.

A low ``tready`` stalls the FFT once both reorder banks are full, and the ring buffers take the stall.
The ring's slack leaves about 1,780 cycles of stall in each symbol (specification, Timeline and
budgets). The interface specification (Backpressure) states the ``tready`` patterns that lose
nothing. Beyond them the block drops whole carrier-symbols at their turn, counts them in
``DROP_COUNT`` and sets bit 1 of ``IRQ_STATUS``. Backpressure never cuts a packet.

With preamble, gap and FCS a symbol's 16 frames take 30,464 bytes on the wire, 27.3 Gbit/s on
average, so a 25GbE MAC is too slow. A 50GbE MAC sends them in about 5,180 ``core_clk`` cycles
against the 4,096 in which the FFT makes them, so it stalls the FFT by up to about 1,100 cycles a
symbol. That is within the slack, but it leaves only about 700 cycles for pause frames and other
stalls.

Pass-through
------------

``dl_out`` is ``dl_in`` delayed by exactly two ``core_clk`` cycles at all times, in reset and out
of it. Its registers have no reset, so ``dl_out`` is unknown after power-up until ``dl_in`` has been
driven for two ``core_clk`` edges. The two registers sit in the middle of the block, under the
corridor that carries the bus over the rings, and the downlink path must count both cycles.

Constraints by mode
-------------------

The block is signed off in two modes, ``func`` and ``shift``, each with its own SDC. Both are timed
at the slow corner (SS, 0.63 V, 100 C, maximum RC) and the fast corner (FF, 0.77 V, 0 C, minimum RC)
with 5% on-chip variation on cells and wires.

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
     - ``test_mode`` and ``scan_en`` at 1, so the reset synchronizers pass their input and the clock
       gates are open through their test pin
   * - port delays
     - as in the port table, and a second hold check of the lane inputs against the ``rx_clk`` edge
       at the port. Each scan chain stays in one domain, and its ports take 40% of that clock's
       period.
     - 40% of the period on every port
   * - crossings
     - ``set_max_delay -ignore_clock_latency`` and a false hold path on each crossing, never a clock
       group. The crossings are the Gray pointers (700 ps), the elastic buffer data, the settings
       into the lanes, lane status and the reset inputs.
     - the same bounds and false hold paths as in ``func``, since the lane clocks stay
       asynchronous to ``core_clk`` while they shift; the lane reset inputs count from
       ``core_clk``, whose copy of each lane reset is the later tree
   * - ``cfg_clk`` and ``core_clk``
     - timed as synchronous, with no exception
     - as every other clock
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` and 10 fF on every port
     - the same

The SRAMs and register files have typical-only timing views, so they are derated by 10% instead of
5%, and figures that depend on them are estimates.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into ``build/handoff/``. The
views are build outputs and are not kept in the repository.

==================== ========================== ======================================================
view                 file                       content
==================== ========================== ======================================================
layout               ``iwf.gds``                the block merged with the standard cells. The kit's
                                                SRAMs have no layout, so they are empty cells
abstract             ``iwf.lef``                outline, pins on their layers, supply pins on the M7
                                                straps, obstructions over the rest
timing model         ``iwf_slow.lib``,          ``func`` mode from the routed block with its
                     ``iwf_fast.lib``           parasitics, one per corner
netlist              ``iwf.v``                  final netlist with scan chains and SRAM instances
parasitics           ``iwf_max.spef``,          the kit has one set of extraction rules, so both
                     ``iwf_min.spef``           files hold the same extraction, named by corner
constraints          ``iwf_func.sdc``,          one per mode, as above
                     ``iwf_shift.sdc``
pin order            ``iwf_pins.csv``           every pin with its edge, layer and position
reports              ``clock_tree.rpt``,        clock-tree and Gray-bus reports at SS and FF
                     ``gray_bus.rpt``
==================== ========================== ======================================================

IR drop
-------

The specification allows a static drop of 3% on each rail, measured inside the block from its
supply pins on the M7 straps to every cell and SRAM pin. It is analysed at the workload's power, with
5 mW for each 256x256 SRAM, 3 mW for each 256x128 and 2 mW for each regfile (94 mW of SRAM in all).

In the chip the drops of the levels add, since a cell in the block sees the chip grid's drop up to
the block's pins plus the block's own. The 3% is the block's share. The chip must budget its own
grid's drop to these pins on top of it, at the block's current from the sign-off power figure. For
example, a chip that allows 5% at every cell has 2% left for its grid up to the block's pins.
