Nesosilicate-IWF design review
==============================

Before any design work the plan was reviewed by readers who had only the requirements and the plan.
They worked concrete cases through it step by step (data rates, memory and flop counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, resets and the
design's own hazards) and reported only faults that they could show with a failing case. The plan was
then fixed, and the specification carries every fix as stated below.

Bench runs are those of the top-level testbench, described in the verification plan. Unit benches
test one unit on its own. Sign-off checks are named as the sign-off command names
them. Each row names the run that showed its fix.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A container word completes two or three samples, so inside a container a lane yields 32
       samples in 15 ``rx_clk`` cycles. With one sample per elastic buffer entry the buffer needs
       491.52 M writes a second against 368.64 M pointer steps and overflows in the first container,
       and several writes a cycle would move the Gray pointer by several codes.
     - serious
     - The lane sends one entry for each container word that completes a sample, holding up to three
       samples with their count, container and first position. That is at most one write each
       ``rx_clk`` cycle. A write into a full buffer is dropped and counted in ``SLIP_COUNT``.
     - ``workload`` and ``alignment`` (``SLIP_COUNT`` stays 0), and the lane unit bench, which asserts
       that the write pointer moves by at most one code a cycle
   * - R2
     - With the ring read in natural time order, stage 3 swaps time bits 7 and 0 and leaves index
       bit 0 on time bit 7, where stage 10 needs it on bit 0. That costs a second 127-deep shuffle
       (16 kbit), or two SRAMs beyond the 22 of the floorplan.
     - serious
     - The ring read puts index bit 7 on time bit 0 (path ``p`` takes ``x[256p + t/2 + 128 (t mod 2)]``
       in cycle ``t``), so stage 3 needs no shuffle. The 127- and 63-deep shuffles of stages 4 and 5
       are the four regfile macros, and the shorter ones are flops.
     - FFT unit bench against the model and ring_read unit bench; the first synthesis (run
       ``01-first-synthesis``) maps the four shuffles to the regfile macros, 48,527 um2 of macros
       with the ring and reorder SRAMs, 22 in all, at 169,573 cells
   * - R3
     - Stage 1 leaves ``k0`` on the upper path bit and stage 2 leaves ``k1`` on the lower, so paths 1
       and 2 carry bins ``4m+2`` and ``4m+1``. A word-address permutation alone swaps resource
       elements 1 and 2, 5 and 6, 9 and 10 of every PRB.
     - serious
     - Paths 1 and 2 are crossed at the reorder write, so reorder word ``m`` holds bins ``4m`` to
       ``4m+3`` in order.
     - ``workload`` and ``alignment``, which bit-match every packet against the reference model
   * - R4
     - Carrier ``c+2`` enters the FFT 512 cycles after carrier ``c`` and writes ``c``'s reorder bank
       from about cycle 832, while ``c``'s packet is read until about cycle 786. A ``m_axis_tready``
       low run of more than about 46 cycles inside a packet corrupts it, and a 50GbE MAC or a pause
       frame gives far longer ones.
     - serious
     - The FFT, its shuffle memories, the ring read and the reorder writes advance on one common
       enable, which falls while the bank to be written next still holds unread bins. The stall
       reaches the scheduler and the ring's slack takes it. Past the drop limit of 1,984 samples a
       carrier-symbol is dropped whole at its turn and counted in ``DROP_COUNT``. A packet is never
       cut.
     - ``backpressure`` (long and random low runs, bit match and ``DROP_COUNT``), and the FFT unit
       bench (stalls at random phases)
   * - R5
     - Positions wrap at 1,228,800 samples, and with 307 samples of skew the earliest carrier wraps
       before the latest has finished the frame's last symbol. The least written position never
       passes that symbol's end, 16 packets are lost in every frame, and the timestamp takes the
       next frame's number.
     - serious
     - Every sample carries an air index across frames (frame number times 1,228,800, plus
       position, minus ``LANE_OFFSET``), indices are compared by their signed difference, and the
       timestamp comes from the symbol's own index.
     - ``alignment`` (its symbols straddle a frame boundary), ``frame_end`` (the last symbol of
       frame 1023 and symbols 0 and 1 of frame 0) and the scheduler unit bench
   * - R6
     - The period budget counted no flop. A scan flop at SS takes about 100 to 125 ps from clock to
       output and 25 to 40 ps of setup, so 941 ps leaves about 720 ps of logic and wire between
       neighbouring registers and 650 ps across clock branches, not 860 ps.
     - moderate
     - Logic is pipelined to 720 ps between neighbouring registers and 650 ps across branches. The
       general rotator's multipliers and the path from the group mux to the FFT input select are
       staged to those figures.
     - placement run ``05-placement-at-speed`` (-10.1 ps with scan flops, OCV and uncertainty) and
       sign-off's ``slack`` check on the routed layout (+72.3 ps at SS)
   * - R7
     - ``AXC_START`` and the lane enables were missing from the crossing list, so timing treated
       ``cfg_clk`` to ``rx_clk`` as synchronous, with edges about 2 ps apart, and every bit failed
       setup. Sign-off's ``constrained`` check fails such an unbounded crossing.
     - serious
     - These settings are crossings, each with ``set_max_delay -ignore_clock_latency`` and a false
       hold path. ``AXC_START`` may change only while its lane is disabled and is taken through the
       synchronized lane enable.
     - ``lane_settings``, and sign-off's ``constrained`` and ``crossings`` checks
   * - R8
     - Supply pins on the M6 straps lie under the block's M7 signal routing, which the abstract
       marks as obstructed, so the chip's grid cannot reach them.
     - moderate
     - The supply pins are on M7 top straps, with signal tracks between them.
     - floorplan check, and sign-off's ``grid`` and ``ir`` checks fed at those pins: passed in run
       ``15-signoff-record`` (1.31% on VDD, 1.33% on VSS) and run ``16-release``
   * - R9
     - Delaying ``cfg_clk`` at its root to match the core tree spends the whole 80 ps skew window,
       and a delay made of cells alone drifts about 30 ps against the core trunk's wire at FF.
     - serious
     - ``core_clk`` and ``cfg_clk`` enter side by side at the south edge centre, and the ``cfg_clk``
       tree repeats the core trunk's buffers and metal up to its taps. Every ``core_clk`` and
       ``cfg_clk`` sink lies in one 80 ps window at SS and FF.
     - clock-tree report at SS and FF on the routed layout: one window of 44.3 ps at SS and 27.4 ps
       at FF (run ``10-frozen-rtl``)
   * - R10
     - Sign-off holds each port register within 47 ps (5% of 941 ps) of its clock's mean arrival,
       but the port registers sit at the edges of the tree (west end, pass-through corridor,
       south-east corner).
     - moderate
     - The ``tu_``, ``dl_``, ``m_axis``, ``s_axil`` and lane registers are clocked within 40 ps of
       their clock's mean arrival at SS and FF.
     - clock-tree report on the routed layout: worst port register 10.2 ps from its mean at SS and
       8.4 ps at FF (run ``10-frozen-rtl``)
   * - R11
     - At 400 x 270 um and 53% utilization about 8,700 um2 is left for cells, while the named
       registers alone (20,000 to 26,000 flops) take 7,200 to 9,500 um2.
     - moderate
     - About 13,000 um2 of cells and a core of about 420 x 280 um. The first synthesis sets the exact
       size.
     - first synthesis and placement (runs ``01`` and ``05``): cells came to 25,222 um2, twice the
       estimate, so the core is 469.8 x 313.2 um at 53%; the floorplan check passes
   * - R12
     - A carrier that relocks, is enabled, leaves reset or has its offset changed in mid-symbol
       passes the completion test with part of its window one ring turn old or never written.
     - serious
     - Each carrier records a join index and is tracked only for symbols that start at or after it.
       A ring word with a stale epoch tag drops the carrier-symbol, which is counted.
     - ``join`` (carrier enabled, lane relocked and offset written in mid-symbol, no stale sample in
       any packet), ``reset_rx`` and the scheduler unit bench
   * - R13
     - With ready flops on synchronous reset, a register reset asserted 300 ps after a ``cfg_clk``
       edge leaves ``s_axil_awready`` high at the next edge. The write is lost and
       ``s_axil_bvalid`` never rises.
     - serious
     - Every ``s_axil_*ready`` and ``m_axis_tvalid`` is gated by the reset synchronizer's
       asynchronous output, so it falls at once with the reset input and rises four edges after
       release.
     - ``reset_cfg`` and ``reset_core`` (reset in mid-transfer, access in the first cycle after
       release), and the cfg unit bench
   * - R14
     - A clock gate closed by idle control holds its registers' old state, or X, through a reset.
     - serious
     - The clock-gate wrapper ORs the domain's synchronous reset into the enable, so gated registers
       see clock edges during reset.
     - ``reset_core``; the four-state reset run (455 samples of 15 outputs, no unknown control
       output; run ``08-first-signoff`` on the RTL, runs ``15-signoff-record`` and ``16-release`` on
       the final netlist) and sign-off's ``gatesim`` check from all ones and three random starts on
       the synthesized and final netlists (24 of 24 in runs 15 and 16)
   * - R15
     - Synchronous reset on the pass-through registers forces zero words onto ``dl_out`` for as
       long as a core reset lasts, while the downlink converter keeps running.
     - moderate
     - The pass-through registers have no reset, and ``dl_out`` is ``dl_in`` delayed by exactly two
       ``core_clk`` cycles at all times.
     - ``reset_core`` (``dl_out`` checked against ``dl_in`` two cycles earlier through the reset)
   * - R16
     - A core reset in mid-packet drops ``m_axis_tvalid`` without ``tlast``, and the MAC joins the
       next packet to the open one.
     - moderate
     - None in the block, because AXI4-Stream needs ``tvalid`` low in reset. The MAC's receiver
       must share ``core_rst_n`` (specification, Clocks and resets). Clearing ``CARRIER_ENABLE``,
       or a register reset, stops the output at the end of the symbol already complete, so no
       packet is cut.
     - ``reset_core`` (first packet after release whole and correct) and ``reset_cfg`` (the complete
       symbol goes out whole, nothing after it)

Second review of the plan
-------------------------

The plan was read a second time against the requirements, in the same way, and six more cases were
found. They were worked on paper. The specification carries each fix, and the status column gives what
the runs have since shown.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - S1
     - The frame number wraps from 1023 to 0, but 1,024 x 1,228,800 is not a power of two. An air
       index kept in plain binary jumps at that wrap, and carriers on either side of it are compared
       wrongly every 10.24 s.
     - serious
     - The air index is kept modulo ``M`` = 1,258,291,200 and compared by its difference modulo
       ``M``, taken in ``[-M/2, M/2)``. Ring addresses and epoch tags come from that index.
     - ``alignment`` (late lanes wrap from 1023 to 0 inside the run), and the lane and scheduler unit
       benches
     - fixed; ``alignment`` and the unit benches pass
   * - S2
     - The lane loaded its frame count from ``tu_frame_number`` at its own position wrap. After a
       relock that missed the wrap the count stays one frame old, and at +20 ppm the lane's wrap and
       the frame pulse can fall either side of each other, so the load races the timing unit.
     - serious
     - At its first entry after lock the lane takes the timing unit's previous, current or next frame,
       whichever puts the sample nearest the timing unit's position, and steps it at each wrap of its
       own position.
     - ``reset_rx``, ``join``, ``offsets`` and the lane unit bench
     - fixed; the runs pass
   * - S3
     - A lane whose clock or data stops never advances its written index, so no symbol completes and
       the other three lanes stop too.
     - serious
     - A carrier that lags the leading active carrier by more than ``LAG_LIMIT`` samples (default
       400) is untracked and counted in ``LAG_COUNT``. It rejoins with a new join index once the lag
       is within the limit.
     - ``stopped_lane``, and ``lag_rejoin`` and ``lag_limit_rejoin`` of the second bench
     - fixed; the runs pass
   * - S4
     - The PHY launches lane data on the clock that it drives into the block, so data can change
       150 ps after the ``rx_clk`` edge at the port, while the capturing flops see that edge only
       after the tree's insertion delay. A hold check from the mean clock arrival does not see this.
     - serious
     - Each lane's budget counts from the ``rx_clk`` edge at the port: one plain pair of input
       delays (1,100 ps max, 150 ps min) on its lane clock, with the tree propagated, so the whole
       insertion lies against hold.
     - sign-off's ``sdc`` check (lane inputs counted from the pin) and ``slack`` check in ``func``
       at FF on the routed layout; worst lane input hold at FF +82.1 ps (run
       ``15-signoff-record``) against +79.0 ps with the earlier pair of entries (run
       ``10-frozen-rtl``)
     - fixed in the constraints
   * - S5
     - Subtracting each lane's link delay from its frame position misaligns the carriers, because a
       longer fibre delays the hyperframe marker and the samples together and leaves the position
       unchanged.
     - serious
     - ``LANE_OFFSET`` is the lane's frame position minus the air time of the same sample. It
       describes how the radio frames its data and is separate from the arrival delay. The
       specification (Air index and link offset) works an example.
     - ``alignment`` (arrival delays, offsets 0) and ``offsets`` (offsets, no delays)
     - fixed; the runs pass
   * - S6
     - A reset asserted asynchronously reaches the synchronous-reset registers at any moment. The core
       reads register settings directly, so a register reset close to a ``core_clk`` edge can leave a
       running core register metastable.
     - serious
     - Assertion is synchronized too. Two plain flops behind the reset synchronizer drive every
       synchronous reset, clock-gate enable and state machine, and only the port handshakes take the
       asynchronous edge.
     - ``reset_cfg``, and sign-off's ``crossings`` check (reset scheme). The metastability itself
       cannot be shown in RTL simulation.
     - fixed; ``reset_cfg`` passes. The first whole sign-off found the register reset's
       asynchronous edge still reaching the AXI4-Lite handshake registers, which now read the
       readies before the gate, and the crossing check passes on the layout of run
       ``10-frozen-rtl``

Faults found after release
--------------------------

A fault found in a released layout gets a row here, with the runs that fail on the release and
the change that carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 20 12

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - F1
     - The elastic buffer's flush handshake of releases 1.0 and 1.1. With the write side reset
       alone, the reset zeroes the write pointer in the cycle that raises the flush request; when
       the request resolves one read cycle after the pointer, the read side takes one stale entry.
       With two resets of one side close together, the second flush ends on the acknowledge of the
       first, so one side moves before the other has zeroed its pointer. A lane that relocks while
       the core resets reaches this at the top.
     - serious
     - Release 1.2 (units document, Elastic buffer flush): a flush request rises only once the
       acknowledge of any earlier one has fallen, the write pointer is zeroed one cycle after the
       request, the flush ends one cycle after a new acknowledge with the other pointer seen at
       zero, and the write side resumes after a read-side flush only once it has seen the read
       pointer at zero. It is carried into release 1.1's routed layout by an ECO.
     - ``ebuf_tb +kinds=01000`` and ``+kinds=10000``, failing on the frozen RTL (run
       ``27-ebuf-lone-resets``) and passing on release 1.2's RTL (run ``28-ebuf-handshake``)
     - fixed in the RTL of release 1.2
