Nesosilicate-IWF interface
==========================

This is what the block shows at its ports and registers. The function behind them is in the
specification. The lane inputs are timed from the ``rx_clk`` edge at the block's pin, and every
other port from the mean clock arrival at its registers.

Ports
-----

=========================== ===== ======= ========== ==================================================
port                        dir   width   clock      use
=========================== ===== ======= ========== ==================================================
``core_clk``                in    1                  main clock, 1.0625 GHz
``cfg_clk``                 in    1                  register clock, 531.25 MHz, edge-aligned 2:1
``rx_clk0..3``              in    1                  lane recovered clocks, 368.64 MHz
``core_rst_n``              in    1       async      core reset, active low
``cfg_rst_n``               in    1       async      register reset, active low
``rx_rst_n0..3``            in    1       async      lane resets, active low
``laneL_data``              in    64      rx_clkL    64B/66B-decoded lane word (``L`` = 0 to 3)
``laneL_header``            in    2       rx_clkL    sync header of the word
``laneL_valid``             in    1       rx_clkL    word valid
``m_axis_tdata``            out   128     core_clk   packet data, byte 0 in bits 7:0
``m_axis_tkeep``            out   16      core_clk   byte enables
``m_axis_tlast``            out   1       core_clk   last beat of a packet
``m_axis_tvalid``           out   1       core_clk   beat valid
``m_axis_tready``           in    1       core_clk   MAC ready
``dl_in``                   in    264     core_clk   downlink bus in
``dl_out``                  out   264     core_clk   ``dl_in`` two cycles later
``s_axil_awaddr``           in    12      cfg_clk    AXI4-Lite write address
``s_axil_awvalid``          in    1       cfg_clk
``s_axil_awready``          out   1       cfg_clk
``s_axil_wdata``            in    32      cfg_clk
``s_axil_wstrb``            in    4       cfg_clk
``s_axil_wvalid``           in    1       cfg_clk
``s_axil_wready``           out   1       cfg_clk
``s_axil_bresp``            out   2       cfg_clk
``s_axil_bvalid``           out   1       cfg_clk
``s_axil_bready``           in    1       cfg_clk
``s_axil_araddr``           in    12      cfg_clk
``s_axil_arvalid``          in    1       cfg_clk
``s_axil_arready``          out   1       cfg_clk
``s_axil_rdata``            out   32      cfg_clk
``s_axil_rresp``            out   2       cfg_clk
``s_axil_rvalid``           out   1       cfg_clk
``s_axil_rready``           in    1       cfg_clk
``irq``                     out   1       cfg_clk    interrupt, active high, level
``tu_frame_pulse``          in    1       core_clk   one-cycle pulse at each 10 ms frame start
``tu_frame_number``         in    10      core_clk   number of the frame starting with the pulse
``scan_en``                 in    1       shift      scan shift enable, 0 in function
``test_mode``               in    1       static     test mode, 0 in function
``scan_in``                 in    16      shift      scan chain inputs
``scan_out``                out   16      shift      scan chain outputs
=========================== ===== ======= ========== ==================================================

Registers
---------

Registers are 32 bits wide at 4-byte addresses, and address bits 1:0 are ignored. Unused bits read 0
and ignore writes. A read or write of an unlisted address completes with ``OKAY`` and reads 0. Byte
strobes apply to writable fields. Defaults are the values after ``cfg_rst_n``, except for the
counters (below).

======= ================== ====== ========== ======================================================
offset  name               access default    fields
======= ================== ====== ========== ======================================================
0x000   ``ID``             RO     0x49574601 block identifier
0x004   ``LANE_ENABLE``    RW     0          bits 3:0, lane enable
0x008   ``CARRIER_ENABLE`` RW     0          bits 15:0, carrier enable
0x00c   ``LAG_LIMIT``      RW     400        bits 11:0, lag in samples before a carrier is untracked
0x010   ``STATUS``         RO                bits 3:0 lane locked, bits 7:4 lane frame chosen, bit 8
                                             timing unit valid, bits 31:16 carriers tracked
0x014   ``IRQ_STATUS``     W1C    0          bit 0 slip, bit 1 drop, bit 2 lock loss, bit 3 lag
0x018   ``IRQ_ENABLE``     RW     0          bits 3:0, as ``IRQ_STATUS``
0x020   ``LANE_OFFSET0``   RW     0          bits 20:0, signed, lane 0 position minus air index
0x024   ``LANE_OFFSET1``   RW     0          lane 1
0x028   ``LANE_OFFSET2``   RW     0          lane 2
0x02c   ``LANE_OFFSET3``   RW     0          lane 3
0x030   ``AXC_START0``     RW     6          bits 5:0, first container word of lane 0 (6 to 36)
0x034   ``AXC_START1``     RW     6          lane 1
0x038   ``AXC_START2``     RW     6          lane 2
0x03c   ``AXC_START3``     RW     6          lane 3
0x040   ``MAC_DST_HI``     RW     0x0200     bits 15:8 destination MAC byte 0 (sent first),
                                             bits 7:0 byte 1
0x044   ``MAC_DST_LO``     RW     0x00000001 destination MAC bytes 2 (bits 31:24) to 5 (bits 7:0)
0x048   ``MAC_SRC_HI``     RW     0x0200     bits 15:0, source MAC bytes 0 and 1
0x04c   ``MAC_SRC_LO``     RW     0x00000002 source MAC bytes 2 to 5
0x080   ``EAXC_ID0..15``   RW     c          bits 15:0, eAxC ID of carrier ``c`` at 0x080 + 4c
0x100   ``DROP_COUNT``     RO     0          carrier-symbols dropped (ring slack or stale epoch)
0x104   ``SLIP_COUNT``     RO     0          elastic buffer writes dropped, all lanes
0x108   ``LAG_COUNT``      RO     0          carriers untracked for lag
0x10c   ``LOCK_COUNT``     RO     0          lock losses, all lanes. A locked lane that is disabled
                                             in ``LANE_ENABLE``, also by ``cfg_rst_n``, counts as one
0x110   ``PACKET_COUNT``   RO     0          packets sent
======= ================== ====== ========== ======================================================

Counters are 16 bits and wrap. They are cleared by ``core_rst_n`` alone, and ``cfg_rst_n`` leaves
them. An ``IRQ_STATUS`` bit is set when its counter changes, and stays set until written with 1. A
change to zero from a value below 0xfff0 can only be the clearing by a core reset and sets nothing
(at most eight events reach a counter between two register clock edges, so a wrap always comes from
0xfff8 or above). The last beat of a packet carries zero in its unused bytes 8 to 15. ``irq`` is high
while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

``AXC_START`` is read by the lane's receive domain. It must be written only while the lane is disabled
in ``LANE_ENABLE``, and is taken when the lane is enabled. ``LANE_OFFSET`` can be written at any time,
and the lane's carriers rejoin.

Requests that meet
------------------

================================================ ==============================================
case                                             outcome
================================================ ==============================================
AXI4-Lite write and read of one register in      the write is taken first, and the read returns
the same cycle                                   the new value
write address and data in different cycles       each is taken when it comes, in either order,
                                                 and the response follows once both are in
``IRQ_STATUS`` written with 1 in the cycle a     the bit stays set, since the new event wins
new event of that bit arrives
ring read and ring write of one carrier in one   the read wins, and the write goes in the next
cycle                                            free cycle (within two cycles)
``m_axis_tready`` low                            ``tdata``, ``tkeep``, ``tlast`` hold while
                                                 ``tvalid`` is high, and the FFT stalls once the
                                                 next reorder bank still holds unread bins
``m_axis_tready`` low for long                   carrier-symbols are dropped whole at their
                                                 turn once the ring's slack is spent, and counted
lane loses lock                                  its carriers are untracked at once, the symbols
                                                 already issued finish, later ones go without
                                                 them. A symbol is issued at its aligned end, or
                                                 soon after the symbol before it if that is
                                                 later, and it then goes out for every carrier
                                                 that it tracked at that moment, unless a
                                                 carrier-symbol is dropped at its turn
lane ``L`` reset alone                           as lock loss, and its buffer is emptied; with
                                                 ``rx_clkL`` stopped the lane shows no lock
                                                 after the release until it locks again
lane and core resets close together, in any      each empties the lane's buffer from both sides;
order, of any length and spacing                 no entry written before the later reset is
                                                 read after it, and no entry is read twice
core reset                                       ``m_axis_tvalid`` falls at once, the packet in
                                                 flight is cut, all carriers rejoin after release
register reset                                   every carrier is disabled; the symbol already
                                                 complete is sent whole for the carriers it
                                                 tracked, then nothing, and no packet is cut.
                                                 Its packets that start after the reset carry the
                                                 default MAC addresses and eAxC IDs.
                                                 ``LOCK_COUNT`` counts one loss for each lane
                                                 that was locked, so after a short reset
                                                 ``IRQ_STATUS`` bit 2 can be set a few cycles
                                                 after the release
access in the first cycle after a reset ends     held by its ready, which rises four clock
                                                 edges after the reset input, then accepted.
                                                 A ``tu_frame_pulse`` in the first four
                                                 ``core_clk`` cycles after ``cfg_rst_n`` rises
                                                 is ignored, and the timing unit stays invalid
                                                 until the next pulse
================================================ ==============================================

Lane timing
-----------

Lane inputs are launched by each lane's ``rx_clk`` in the PHY beside the block and are valid from
150 ps to 1,100 ps after the edge at the block's port. The PHY launches on the clock that it drives
into the block, so hold must also be met against the ``rx_clk`` edge at the port with the tree's
insertion delay added. The constraints check both.

Backpressure
------------

Without backpressure, packets of one symbol leave about 256 cycles apart, and each takes 205 cycles
from its first beat to its last (118 beats), since the compressor makes seven beats in every twelve
cycles. ``m_axis_tvalid`` therefore falls between the beats of one packet, and the MAC must accept
such gaps inside a frame. Every cycle that ``m_axis_tready`` is low while a packet waits delays the
rest of the symbol, and the ring's slack takes the delay. With the lanes within 2.5 us (307 samples)
of each other, the MAC may hold ``m_axis_tready`` low for up to 1,500 cycles in total in any 9,477
consecutive cycles, in runs of any length, and no carrier-symbol is dropped. The slack shrinks by
about 8.6 cycles for each sample of skew beyond 307. Past the slack, carrier-symbols are dropped
whole at their turn and counted in ``DROP_COUNT``, and no packet is cut.
