Nesosilicate-IWF specification
==============================

Nesosilicate-IWF (block ``iwf``) is the uplink CPRI-to-eCPRI interworking converter of the fronthaul
gateway. Four CPRI option 10 lanes each carry four 100 MHz NR antenna-carriers. The block aligns all
sixteen carriers to one air-interface time in per-carrier ring buffers, takes each complete symbol
through one shared four-path 1,024-point FFT, compresses the 792 used subcarriers to O-RAN block
floating point and sends one eCPRI packet per carrier and symbol on a 128-bit AXI4-Stream. It is
built flat in ASAP7 at 1.0625 GHz (941 ps) on ``core_clk`` at SS, 0.63 V, 100 C.

Ports and registers, with what is seen at them, are in the interface specification. This document
gives the function, the numbers that verification needs, and the floorplan and clocking. The plan
review and the cases found since are kept in the design review table.

.. contents::
   :local:
   :depth: 1

Sizes
-----

The sizing parameter is ``NUM_CARRIERS`` (16 planned, 12 to 18 accepted). Lane ``L`` owns carriers
``4L`` to ``4L+3`` at 16 carriers. Every carrier adds one ring SRAM, one write assembler and 256 FFT
cycles per symbol.

=========================== ========================= ==========================================
item                        value                     derivation
=========================== ========================= ==========================================
sample rate                 122.88 Msps               100 MHz NR carrier, 1,024-point FFT
core cycles per sample      8.6466                    1,062.5 / 122.88
samples per 10 ms frame     1,228,800                 150 hyperframes x 256 basic frames x 32
normal symbol               1,096 samples             1,024 + 72 cyclic prefix
long symbol                 1,160 samples             1,024 + 136, first of each half subframe
half subframe               61,440 samples            1,160 + 55 x 1,096, 56 symbols
symbol time, normal         9,477 core cycles         1,096 x 8.6466
FFT input per carrier       256 cycles                1,024 samples, 4 a cycle
FFT input per symbol        4,096 cycles              16 carriers x 256
used subcarriers            792 (66 PRBs)             bins 628 to 1023, then 0 to 395
ring                        2,048 samples (16.7 us)   256 words of 8 samples
=========================== ========================= ==========================================

The block synthesizes to about 170,000 cells at 16 carriers (169,927 cells and 46,233 registers for
the frozen RTL), and sign-off allows twice that. Release 1.1's synthesis, with inferred clock gates
in place of most enable multiplexers, gives 156,755 cells for the same 46,233 registers. The count is set by the FFT's flops at their
width and by the kit's flops, which have only an inverted output. Each register therefore carries an
inverter, because register polarity is kept for the equivalence checks, and most carry an enable
multiplexer. The carriers add little, so at 12 carriers the count would still be near 150,000. The
plan's 50,000 cells assumed flops with a true output.

Clocks and resets
-----------------

================ ============ ========== ========================================================
clock            period       source     sinks
================ ============ ========== ========================================================
``core_clk``     941 ps       PLL        everything but the lanes' front ends and the registers
``cfg_clk``      1,882 ps     same PLL   AXI4-Lite slave and register file, edge-aligned 2:1
``rx_clk0..3``   2,712 ps     lane CDR   each lane's front end and the write side of its buffer
================ ============ ========== ========================================================

The lane clocks are 368.64 MHz (2,712.67 ps) and are timed at 2,712 ps.
``cfg_clk`` is synchronous to ``core_clk``. The core reads the register file directly and the register
file reads core status directly; these paths are timed with no exception. The ``rx_clk`` domains are
asynchronous to each other and to the core.

Every domain has its own active-low reset (``core_rst_n``, ``cfg_rst_n``, ``rx_rst_n0..3``). Each
reset input enters a reset synchronizer in its own domain, which asserts asynchronously and releases
after two edges. Its output gates the port handshakes of that domain (``s_axil_*ready``,
``m_axis_tvalid``) at once. A second, plainly clocked two-flop stage behind it gives the synchronous
reset that every other register, clock-gate enable and state machine of the domain uses, so that a
reset asserted close to a clock edge reaches the registers only on a clean edge. The core keeps its
own synchronized copy of each ``rx_rst_n``.

In test mode (``test_mode`` = 1) the reset synchronizers pass the reset input straight through, and
``scan_en`` selects shift (1), in which every scan flop takes its scan input and every clock gate is
enabled through its test pin, or capture (0). The shift constraints hold only ``test_mode``, so
``scan_en`` is timed into every SE pin and clock-gate test pin at SS and FF, within 40% of the
4,000 ps shift period counted from the mean arrival of ``core_clk`` for the core and configuration
registers and of its own ``rx_clk`` for a lane's, and the capture paths are timed with it. In
functional mode both are held at 0.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 clocks the registers of load-enabled words through clock gates that synthesis infers
from the frozen RTL; release 1.0 has only the RTL's own gates. The plan:

* Which registers. Every register bit whose RTL keeps its value under a load enable, where at
  least 8 bits share the enable, in every domain. Registers already behind the RTL's own gates (the
  FFT's nine, the ring read's word, group and output gates) get none, so that no gate stands behind
  another. Synthesis keeps the multiplexer where the enable is late at the slow corner, untimed, or
  starts a path that the constraints except: that leaves the elastic buffers' words (4,256 bits,
  read across the crossing), 1,464 bits of the write assemblers and the scheduler's rejoin indices
  among 5,443 bits with a multiplexer.
* Gate cell and width. ``ICGx2_ASAP7_75t_SL``, twice the smallest gate's drive, in SLVT as the
  tree's buffers are. Each enable of 8 bits or more gets one gate, with no bound set on its width;
  synthesis splits the widest enables at 16 bits, so that 974 gates stand behind 8 to 16 bits each
  (789 of them 15 or 16). Gates of at most 12 bits, release 1.1's first plan, gave 1,337 gates, more
  tree cells above them and 95.7 mW (run ``20-gated-record``); with the tree below, that bound cost
  1.0 mW and a hold miss (run ``22-tree-trials``, T2). The smallest gate was not tried. After the tree
  is built, 30 gates whose branch needs it are resized to ``ICGx5_ASAP7_75t_SL``.
* Test and reset. Synthesis ties the gates' test enable low; after the floorplan it joins
  ``scan_en``, as the RTL's own gates' does, so every gate is open in shift and the chains pass
  through the gated registers. Registers with a synchronous reset keep it through their gate: the
  equivalence checks and the gate-level runs from random starts show the reset reaching them.
* Where the gates sit. The tree builder takes each gate as a sink of its domain's tree and builds
  the gate's branch as a tree of its own, with its own root: a gate drives one root buffer (986 of
  the 1,004 gates), which drives the registers. Every cell of the tree, the roots too, is picked by
  its load from BUFx4f, BUFx6f, BUFx8, BUFx12, BUFx16f and BUFx24 (SLVT): 829 of the gated
  branches' roots are BUFx4f. The leaves aim at 50 ps of slew at SS, which the sign-off's limit of
  60 ps at TT covers, and the builder's skew is bounded at 40 ps. With release 1.0's cells every
  root was a BUFx24 whatever its load, about 3.7 mW in trial T1 of run ``22-tree-trials``. The SRAMs'
  clock pins, which come off the tree while it is built, hang on the nearest leaf, a gate's feed
  among them, that arrives no more than 35 ps before and 5 ps after the registers' median leaf: near
  the ring SRAMs nearly every register is gated, and the nearest plain register leaf was either high
  in the tree or late.
* The outline, macros and pins stay those of release 1.0: the floorplan is sized from release 1.0's
  cell area, not from the smaller gated netlist.

The gates' enables are captured at the gate's clock pin, a gate's delay ahead of its registers, and
are timed as clock-gating checks in setup and hold.

Synthesis gives 974 gates for 14,694 register bits:

======================= ====== ====== ============= ============= =============
group                   bits   gates  1.0 registers enabled       expected
                                      (mW)          cycles        saving (mW)
======================= ====== ====== ============= ============= =============
lane write assemblers   11,848 784    14.66         23.4%         11.04
compressor              1,290  81     1.61          3.7%          1.56
lane front ends         924    64     0.52          59.3%         0.25
packet records, queue   145    10     0.19          0 to 0.1%     0.19
packet output slice     290    20     0.41          100%          0.01
registers, reader, etc. 197    15     0.18          0 to 100%     0.15
all                     14,694 974    17.57                       13.20
======================= ====== ====== ============= ============= =============

The expected saving of a group is release 1.0's power of its registers (sign-off ``power``, run
``16-release``'s layout, per instance) times the share of cycles in which its gates stay shut, plus
its enable multiplexers' power (0.19 mW in all), as the bench workload drives them in a trial layout
of the first plan (gates of at most 12 bits; the bits and their enables are the same). It leaves out
the gates' own power, about 1.2 uW each (1.2 mW for all 1,004, the RTL's own among them), and the clock trees. With the gates alone the
expectation, 107.8 less 13.2 plus 1.2 mW, is 95.8 mW of standard-cell power, above the 90 mW goal of
release 1.1: the rest comes from the trees. Release 1.0's tree (1,765 cells of BUFx12 to BUFx24)
drew 26.6 mW; with one root and small buffers for each gate's branch, sized by load, the trees draw
18.5 mW in release 1.1 (run ``23-gated-tree-record``), and the standard cells 88.4 mW.

What a reset of one domain alone does:

* ``rx_rst_nL`` drops lane ``L``'s lock, flushes its elastic buffer from both sides and clears its
  carriers' tracking, as a lock loss does, and the symbols already issued for them are still sent
  (Carriers, join index and tracking). The carriers rejoin at the first symbol that starts after the
  lane has locked again and chosen its frame number, and after those symbols have been read. The
  core's copy of the reset acts even while the lane's recovered clock is stopped, and after a lane
  or core reset the core takes the lane as locked only once it has seen the receiver unlocked, so a
  lane whose clock stays stopped shows no lock after the release.
* ``core_rst_n`` flushes every elastic buffer's read side, and the write sides and lane front ends
  follow through their own copies of the core reset, so every lane locks again after the release. It clears the scheduler, the FFT valid flags, the output and every
  counter. The timing unit's frame and position are kept, so the carriers rejoin within a symbol of
  the release instead of waiting up to 10 ms for the next frame pulse. ``m_axis_tvalid`` falls at once, so a packet in flight is cut. The MAC's receiver must share
  ``core_rst_n``. ``dl_out`` keeps its two-cycle delay of ``dl_in`` through the reset.
* ``cfg_rst_n`` returns every register but the counters to its default (interface specification,
  Registers), and clears the timing unit (its registers take the register reset through their own
  synchronizer on ``core_clk``). With the defaults every carrier is disabled, so the core sends the
  symbol that is already complete, for the carriers that it tracked, and then stops at that
  symbol's end. No packet is cut.

CPRI lane format
----------------

Each lane arrives from its SerDes macro already 64B/66B-decoded, as ``laneL_data[63:0]``,
``laneL_header[1:0]`` and ``laneL_valid`` on ``rx_clkL``. Only words with ``valid`` high count. At
option 10 one basic frame (260.42 ns) is 96 lane words, so the lane delivers exactly one word a cycle
at 368.64 MHz.

================= ============================================================================
word of the frame content
================= ============================================================================
0                 control block: header ``2'b10``, ``data[63:56]`` block type, ``[55:48]`` HFN,
                  ``[47:40]`` basic frame number, ``[39:0]`` zero
1 to 5            rest of the control word, header ``2'b01``, not interpreted
6 to 95           IQ data, header ``2'b01``, holding the four AxC containers
================= ============================================================================

The block type is ``8'h78`` in basic frame 0 of a hyperframe (the hyperframe marker) and ``8'h1e`` in
every other basic frame. The HFN counts 0 to 149 and wraps at the 10 ms radio frame. The basic frame
number counts 0 to 255 within the hyperframe.

Lock. A lane that is not locked takes the first control block as word 0 of the basic frame that it
names, and is then locked. A locked lane expects a control block at every word 0 whose HFN and basic
frame number follow the previous ones, and header ``2'b01`` everywhere else. Only a control block
whose HFN is below 150 gives lock, and the block type and bits 39:0 are not checked. Any other word
drops the lock at once, and the lane locks again on the next control block.

AxC containers. Container ``k`` (0 to 3) holds carrier ``4L+k`` and fills the 15 words from
``start + 15k``, where ``start`` is the lane's ``AXC_START`` setting (default 6, at most 36). The 15
words, first word in the most significant bits, form a 960-bit vector ``C``. Sample ``j`` (0 to 31)
is ``C[959-30j -: 30]``, which is ``{I[14:0], Q[14:0]}``, two's complement. Container words yield two
or three complete samples each.

Frame position. Sample ``j`` of basic frame ``B`` of hyperframe ``H`` has the lane position
``P = (256 H + B) x 32 + j``, from 0 to 1,228,799.

Elastic buffer
--------------

The lane front end sends one entry for each container word that completes at least one sample, at
most one entry a ``rx_clk`` cycle. An entry holds up to three samples, their count, the container
number and the position of its first sample, and marks the first entry after a lock. The buffer has 8
entries, Gray-coded pointers and two-flop synchronizers. A write into a full buffer is dropped and
counted as a slip. The core side reads one entry at a time and unpacks one sample a cycle.

A reset of either side flushes the buffer. That side stops at once, and a request and acknowledge
between the sides bring both pointers to zero, each seen by the other side, before either side moves
again, whatever the order, length and spacing of the lane and core resets. The read side takes no
entry written before the reset once the request has crossed, a few read cycles after the reset. A
flush takes about 20 ns, and writes presented during it are dropped without a slip. The handshake
relies on the write clock being the slower one (units document, Elastic buffer flush).

Air index and link offset
-------------------------

Every sample gets an air index, the sample count since the start of frame 0, modulo
``M = 1,024 x 1,228,800 = 1,258,291,200``. Two indices are compared by their difference modulo ``M``,
taken in ``[-M/2, M/2)``. The index wraps with the 10-bit frame number, so frame 1023 is followed by
frame 0 without a step.

The lane's ``LANE_OFFSET`` setting is the lane's frame position minus the air-interface time of the
same sample, in samples (signed, 21 bits, from -614,400 to 614,399; larger values would need a
frame choice of more than one frame either way and are not supported). It describes how the radio frames its data. It is not the
fibre's arrival delay: a longer fibre delays the hyperframe marker and the samples together, and
leaves the position unchanged. Example: two radios sample the air at the same instant, position
1,000 in their frames. Lane 1's fibre is 307 samples longer. Both lanes report position 1,000, and with
``LANE_OFFSET`` 0 on both the two samples get the same air index. A radio that frames its data 40
samples late reports position 1,040 for that instant and needs ``LANE_OFFSET`` 40.

Frame number. The timing unit gives each frame's start as a one-cycle ``tu_frame_pulse`` with the
number of the starting frame on ``tu_frame_number``. The core counts the timing unit's position in
samples since the last pulse, with an exact 6,144/53,125 phase accumulator, and steps to the next
frame by itself at 1,228,800 if a pulse is missing. Before the first pulse that it takes after a
register reset (interface specification, Requests that meet) the timing unit is not valid, and no
lane can choose its frame. This also means that no symbol before the first pulse is ever sent.

At its first entry after lock, once the timing unit is valid, a lane chooses its frame number ``F``
from the timing unit's frame ``T`` and position ``t``: with ``d = (P - LANE_OFFSET) - t``, ``F = T - 1``
when ``d >= 614,400``, ``F = T + 1`` when ``d < -614,400``, and ``F = T`` otherwise (all modulo 1,024).
After that, ``F`` steps by one each time the lane's position wraps, which is seen as an entry whose
position lies more than half a frame below the previous entry's. The air index of a sample is then
``F x 1,228,800 + P - LANE_OFFSET``, modulo ``M``. A write to ``LANE_OFFSET`` makes the lane choose
its frame again at its next entry, and its carriers rejoin.

Ring buffers
------------

Each carrier has one 256 x 256 single-port SRAM. Word ``w`` of the air index (samples ``8w`` to
``8w+7``) is stored at address ``w mod 256``. Sample ``8w+i`` sits in bits ``[30i+29 : 30i]``, and bits
``[255:240]`` hold the epoch tag ``(w >> 8) mod 65,536``. A word is written when its last sample
arrives, or when a sample of a later word arrives first. A word that has missing samples is written as
it stands, and samples before a carrier's join index are never read. Reads have priority and use at
most one cycle in two, so a finished word is written within two cycles.

A carrier's written index is the air index one past the last sample of its last written word.

Carriers, join index and tracking
---------------------------------

A carrier is active when its lane is enabled and locked, has chosen its frame number, and the carrier
is enabled in ``CARRIER_ENABLE``. When a carrier becomes active, or its lane's offset is written, it
records a join index, the air index of its first sample written after the event. A carrier is tracked
for a symbol only if the symbol starts at or after its join index. A carrier that stops being active
is untracked at once.

A carrier that stops being active keeps its join index and written index until it joins again. Only
a core reset clears them, and a lane reset leaves them as a lock loss does. A symbol already issued
for the carrier is read at the carrier's turn, and its slack and epoch tests see the indices and
ring words that it was issued with.

While a carrier has an issued window that waits for its turn or is being read, it does not join
again. It writes nothing into its ring until that window has been read, and its join index is its
first sample after that. The reason is that its lane's new samples can lie anywhere against the old
ones: an offset write, a relock after a lock loss, a lane reset, or a lane disabled and enabled
again can move the lane's air index forward or back by any amount. Written at once, they could land
on the issued window with the same epoch tag, which neither test sees, or move the written index
past the window's slack. For example, when lane 3's offset is raised by 160 some 40 samples after
the aligned end of symbol ``S``, carriers 12 to 15 leave at once and are still read for ``S``. Each
of them joins again with its first sample after its own window of ``S`` has been read, about 3,300
to 4,100 cycles after the aligned end, and is tracked from the first symbol that starts at or after
that sample.

A carrier whose written index lags the leading active carrier's by more than ``LAG_LIMIT`` samples
(default 400) is untracked, counted in ``LAG_COUNT``, and rejoins with a new join index when the lag
falls to the limit again. This keeps a lane whose clock or data has stopped from halting the others.
Each carrier's lag is judged once every 20 core cycles (``NUM_CARRIERS`` + 4), so a lag or a
``LAG_LIMIT`` value that lasts less may go unseen.

Symbol scheduler
----------------

The scheduler walks the symbol grid of the air index: symbol ``l`` (0 to 55) of half subframe ``h``
(0 to 19) of frame ``F`` starts at ``F x 1,228,800 + 61,440 h`` plus 0 for ``l = 0`` and
``1,160 + 1,096 (l - 1)`` otherwise. The packet carries ``frameId = F mod 256``, ``subframeId = h / 2``,
``slotId = 4 (h mod 2) + l / 14`` and ``symbolId = l mod 14``.

The scheduler starts at the first symbol that begins at or after the join index of the first carrier to
join. A symbol is complete (its aligned end) when every carrier tracked for it has a written index at
or past the symbol's end. The scheduler then issues the tracked carriers in carrier order, 256 FFT
cycles each, back to back, and moves to the next symbol. A symbol with no tracked carrier is passed
over at once. The carriers to issue are fixed at the aligned end, so a carrier that stops being
active later is still read at its turn.

When a carrier's turn comes, its window is checked against the ring's slack. If its written index
lies more than 1,984 samples past the window's first sample, the window could be overwritten during
the read, so the carrier-symbol is dropped whole, no packet is sent, and ``DROP_COUNT`` counts it.
A ring word read with an epoch tag other than the expected one also drops the carrier-symbol.

Ring read and cyclic prefix
---------------------------

The FFT window of a symbol starting at ``S`` with prefix ``CP`` (72, or 136 for ``l = 0``) is the
1,024 samples from ``S + CP``, which is always a multiple of 8. Path ``p`` (0 to 3) of the FFT takes
``x[256p + t/2 + 128 (t mod 2)]`` in cycle ``t`` (0 to 255) of the carrier, so that time bit 0 holds
index bit 7. The quarter buffer reads words ``w`` and ``w + 16`` of each quarter for every 16 cycles,
eight ring reads in 16 cycles, into a double buffer of 16 words. Input samples enter the FFT sign-extended
to 16 bits.

FFT
---

The FFT is a four-path decimation-in-frequency pipeline, radix-2^5 x 2^5, built from serial-commutator
half-butterfly processing elements as in the reference paper on the multi-path serial commutator FFT
(sections III-A and III-B). All arithmetic is defined below on the natural-order array ``x[0..1023]``,
position bits ``p9..p0``. The pipeline's data order is free, and it must give exactly these values.

Stage ``s`` (1 to 10) pairs positions ``p`` and ``p + 2^b`` with ``b = 10 - s`` (bit ``b`` of ``p`` zero):

* ``u = x[p] + x[p + 2^b]`` and ``v = x[p] - x[p + 2^b]``, exact, to ``x[p]`` and ``x[p + 2^b]``.
* At odd stages every result is halved: ``(u + 1) >>> 1``, and likewise ``v``. At even stages it is
  saturated to 16 bits.
* Then the twiddle of the stage is applied to every element, and every element is saturated to 16
  bits, also where the twiddle is 1 (a halved difference of 65,535 gives 32,768 and clips).

Saturation clips to ``[-32,768, 32,767]``. ``>>>`` is an arithmetic shift. After stage ``s`` the array
holds frequency bits ``k0..k(s-1)`` in positions ``p9..p(10-s)``, ``k_j`` at ``p(9-j)``.

Twiddles. Let ``K`` be the value of the frequency bits produced so far in the current block of five
stages, read with the first-produced bit least significant, and ``n`` the position bit that the next
stage will pair, ``p(b-1)``.

====================== ======================================== ==================================
after stage            twiddle                                  rotator
====================== ======================================== ==================================
1, 2, 3, 4             ``W_(2^(t+1))^(n K)``, ``t = s``         trivial, W8, W16, W32 constant
5                      ``W_1024^((p mod 32) x K5)``             general complex rotator
6, 7, 8, 9             ``W_(2^(t+1))^(n K)``, ``t = s - 5``     trivial, W8, W16, W32 constant
10                     none
====================== ======================================== ==================================

Here ``K5`` is the 5-bit value of ``k0..k4`` (``k0`` least significant) and ``p mod 32`` is taken after
stage 5, when positions ``p4..p0`` still hold ``n4..n0``. In the second block ``K`` is built from
``k5`` upward.

Rotation by ``W_L^m = exp(-j 2 pi m / L)`` uses ``C = round(R cos(2 pi m / L))`` and
``S = round(R sin(2 pi m / L))``, rounded half away from zero, with ``R = 512`` for constant rotators
(after stages 1 to 4 and 6 to 9) and ``R = 16,384`` for the general rotator (after stage 5). The result
is ``re' = (re C + im S + R/2) >>> log2 R`` and ``im' = (im C - re S + R/2) >>> log2 R``, then saturated.
With ``m = 0`` the element passes unchanged. ``W_4`` rotations (``C`` and ``S`` in 0 and ``+-512``) are
exact.

The output ``X[k]`` is the array value at the position whose bits hold ``k``: ``X[k] = x[bitrev10(k)]``
after stage 10. Over the five halving stages the transform is scaled by 1/32.

Output reorder
--------------

Two 256 x 128 SRAMs hold one carrier-symbol each, four 32-bit bins a word (``{I[15:0], Q[15:0]}``),
word ``m`` holding bins ``4m`` to ``4m+3`` with bin ``4m`` in the least significant bits. The FFT
writes one bank while the compressor reads the other. The pipeline, its shuffle memories, the ring
read and the reorder writes advance together on one common enable, which falls while the bank that
is to be written next still holds unread bins. The stall reaches the scheduler, and the ring's slack
takes it.

Block floating point
--------------------

The compressor reads the 792 used bins in subcarrier order (bins 628 to 1023, then 0 to 395), twelve
to a PRB, 66 PRBs. For each PRB the exponent ``e`` is the least value in 0 to 7 for which every I and Q
value ``v`` of the PRB gives ``v >>> e`` in ``[-256, 255]``. Each mantissa is ``v >>> e`` in 9 bits.
A PRB is 28 bytes: one byte ``{4'b0000, e[3:0]}``, then the 12 resource elements as I then Q, 216
bits packed most significant bit first.

eCPRI packet
------------

One packet is sent per carrier and symbol, 1,880 bytes in 118 beats of ``m_axis_tdata``. Byte 0 of
the packet is ``tdata[7:0]`` of the first beat. The last beat has ``tkeep = 16'h00ff``, every other
``16'hffff``.

========= ===== ====================================================================
offset    bytes field
========= ===== ====================================================================
0         6     destination MAC, ``MAC_DST``, most significant byte first
6         6     source MAC, ``MAC_SRC``
12        2     EtherType ``16'haefe``
14        1     eCPRI revision 1, no concatenation: ``8'h10``
15        1     message type 0, IQ data
16        2     payload size 1,862 (``16'h0746``), bytes after the common header
18        2     ``ecpriPcid``, the carrier's ``EAXC_ID``
20        1     ``ecpriSeqid`` sequence number, per carrier, +1 each packet sent, wraps at 256
21        1     ``8'h80``: E bit set, subsequence 0
22        1     ``8'h10``: uplink, payload version 1, filter index 0
23        1     ``frameId``
24        1     ``{subframeId[3:0], slotId[5:2]}``
25        1     ``{slotId[1:0], symbolId[5:0]}``
26        2     ``{sectionId[11:0] = 0, rb = 0, symInc = 0, startPrbu[9:8] = 0}`` as 16 bits
28        1     ``startPrbu[7:0]`` = 0
29        1     ``numPrbu`` = 66
30        1     ``udCompHdr``: ``{udIqWidth = 4'd9, udCompMeth = 4'd1}``
31        1     reserved, zero
32        1,848 66 compressed PRBs
========= ===== ====================================================================

Every field of more than one byte is sent most significant byte first. The frame is longer than a
standard Ethernet frame, so the MAC must accept frames of at least 1,884 bytes with the FCS it adds.
The sequence number restarts at 0 after a core reset. A dropped carrier-symbol sends nothing and
leaves the sequence number alone.

Pass-through
------------

``dl_out`` is ``dl_in`` delayed by exactly two ``core_clk`` cycles, at all times. Its registers have
no reset, so a core reset does not disturb the downlink.

Timeline and budgets
--------------------

============================================== ==================
item                                           core cycles
============================================== ==================
aligned end to first FFT input                 at most 24
FFT input, 16 carriers                         4,096
last FFT input to last bin written             about 320
reorder read, compress and packet tail         about 220
aligned end to last packet beat, 16 carriers   about 4,660, limit 5,200
============================================== ==================

The aligned end is taken, at the ports, as the cycle in which the last lane delivers the last sample
of the symbol for its carriers. The FFT input time of a symbol is taken at the output as the interval
between the first and the last packet's final beat plus 256 cycles, which holds while ``tready`` is
high, because packets leave in the order and spacing of their FFT input.

The ring holds 2,048 samples. At the aligned end the earliest carrier has written at most 1,024 + 307
samples past its window's first sample (2.5 us of skew). The last carrier's turn comes 3,864 cycles
(447 samples) later, at 1,778 samples. The drop limit of 1,984 samples keeps 64 samples of margin
for the read pipeline and leaves 206 samples, about 1,780 cycles, for output stalls within a symbol
before a carrier-symbol is dropped.

Floorplan and clock trees
-------------------------

The first synthesis gave 25,222 um2 of cells (29,326 with scan flops) and the 22 macros take
48,527 um2, so at the starting utilization of 53% and 3:2 the core is 469.8 x 313.2 um and the die
474.12 x 317.52 um. The plan's 420 x 280 um assumed half that cell area. From north to south:

* the four lane front ends and elastic buffers along the north edge, each under its lane's pins,
  with each buffer's pointers and synchronizers fenced together;
* the north ring row, the middle band and the south ring row. The sixteen rings form four lane
  groups of two by two, with the pin edges of each group facing a channel that holds its write
  assemblers and group read mux;
* the middle band holds the FFT input select and quarter buffer near the centre, the FFT running
  east, the shuffle register files beside stages 4 and 5, and the registers and timing input at
  the west end. The reorder SRAMs stand at the east end of the south row, and the compressor,
  packetizer and ``m_axis`` registers in the south-east under their pins;
* the pass-through runs straight over the western ring columns on M5 and M7, with its two
  registers in the middle band under the corridor.

``core_clk`` and ``cfg_clk`` enter side by side at the south edge centre. The core tree is built
from SLVT buffers with the SRAM clock pins left off while it is built, and each SRAM then gets its
own leaf buffer from the nearest register leaf of its clock. ``cfg_clk`` repeats the first two
buffers of the core trunk before its own tree, so that every ``core_clk`` and ``cfg_clk`` sink falls
in one window. Each ``rx_clk`` tree is local to its lane. The power grid has M1 rails, M5 and M6
straps, macro grids over the SRAMs and M7 straps that carry the block's supply pins. Signals route
on M2 to M7.

In release 1.1 the inferred clock gates stand at the leaf level of the core and lane trees, each
driving a small tree of its own, and the SRAM clock pins hang on the nearest
register leaf or gate feed that arrives between 35 ps before and 5 ps after the registers' median
leaf (Clocks and resets, Register clock gating). The tree builder's skew is bounded at 40 ps.

The sixteen scan chains each stay in one clock domain (0 to 10 on ``core_clk``, 11 on ``cfg_clk``,
12 to 15 on the lane clocks). They are stitched by location after the first placement and put in
clock-leaf order once the tree stands, so that a shift path rarely crosses two leaves and needs no
hold cell.

Release 1.2 changes none of this. Its ECO adds the new cells of both patches in free sites beside
the cells they replace, with every kept cell of release 1.1 where it was but five that timing repair
widened and the legalizer placed again, and seeds spare cells for later fixes in metal alone. The spares stand in 35 groups on a grid of seven columns (20 to 452 um
from the die's west edge, 72 um apart) and five rows (14, 67, 154, 241 and 291 um from its south
edge). A point that falls on an SRAM or its 4 um halo moves sideways to the nearer free side,
so the lane front ends, the ring channels, the middle band and the south-east each have a group
within about 50 um of any cell.

Each group holds what a small fix needs, two or three gates deep: two inverters, a buffer
(BUFx4f), two NAND2 and two NOR2, an AOI21 and an OAI21, an AOI22, an AO22 that serves as a
multiplexer with one of the inverters (the kit has no MUX2), and one scan flop (SDFHx1), with a
tie cell that holds every gate input low. All are RVT, so the SLVT share does not grow. The gates
are kept from repair and buffering, and their outputs are open. The flop is left free for the
tree builder, which stops on a kept flop, and sits on a nearby leaf of its domain's tree and in
that domain's scan chain, so that a fix can use it without new clock or scan wiring. The 455
spare cells (35 of them flops) are 0.3% of the block's cells. With their inputs low and only
the flops clocked they add leakage and clock load alone.

RTL freeze
----------

The RTL is frozen at commit df681dd. A later change to it needs a reason from a run report, a
review or a failing test, and its commit gives that reason. The outline that goes with the freeze
is a die of 474.12 x 317.52 um (150,543 um2) and a core of 469.8 x 313.2 um, at 3:2 and 53% planned
utilization.

Two changes have been made since, for release 1.2. Each is kept as a patch in ``eco/``, which the
build applies to a copy of ``rtl/``, so that ``rtl/`` stays the frozen RTL from which release 1.1's
layout is rebuilt, and release 1.2 is that layout with the changes made by an ECO.

* The flush handshake of ``lane_ebuf`` (``eco/lane_ebuf.patch``; units document, Elastic buffer
  flush). Its reason is two failing runs of the elastic buffer's unit bench on the frozen RTL,
  ``ebuf_tb +kinds=01000`` (a write-side reset alone lets the read side take a stale entry) and
  ``ebuf_tb +kinds=10000`` (two resets of one side close together end the second flush on the
  first acknowledge), both in ``make unit`` since commit 8f6044f (run ``27-ebuf-lone-resets``).
* A carrier's issued windows kept through the events of its lane (``eco/issued_window.patch``;
  units document, Issued windows and rejoin). Its reason is three failing runs of the second
  testbench: ``lane_reset_issued`` (a lane reset while the lane's carriers of a symbol in frame 512
  wait for their turn drops them and counts them in ``DROP_COUNT``), and ``offset_back_issued`` and
  ``relock_back_issued`` (an offset write or a relock that moves lane 3's index 160 samples back
  after a symbol is issued sends that symbol's packets of carriers 12 to 15 with samples of two
  radio times), all three in run ``30-issued-window-faults``.

Release
-------

Release 1.0 is the layout built from commit 78326bd with the RTL of df681dd (run ``16-release``):
``make signoff`` from a clean checkout, with the whole sign-off run as a release, ended SIGNOFF
PASS, and the project's checks, the clock-tree and Gray-bus reports at SS and FF among them, pass
on the same layout. ``make final RELEASE=1.0`` builds that layout from main, equal to it file by
file (run ``18-release-1.0-variant``). A change to the RTL, the constraints or the flow after it
makes a new layout, which needs its own release run.

Release 1.1 is the same RTL with register clock gating by synthesis, which ``make final
RELEASE=1.1`` builds: the layout built from commit d6f7710 (run ``24-release-1.1``). ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone ended SIGNOFF PASS, its figures equal to those of the
recorded run on the same layout (run ``23-gated-tree-record``), the standard-cell power goal among
its checks (88.4 mW against 90), and the project's checks pass on the same layout. Its pins stand
within release 1.0's pin regions but not at release 1.0's positions (integration notes, Release
1.1). Release 1.1's hand-off views are those committed at d6f7710 and release 1.0's those of commit
78326bd; ``make final RELEASE=1.0`` still builds release 1.0's layout, whose rebuilt views equal
them byte for byte (run ``25-release-1.0-views``).

Release 1.2 is release 1.1's layout with the elastic buffers' flush handshake and the issued windows
fixed by an ECO (RTL freeze, above), and with ``scan_en`` timed in the shift mode. ``make final``
builds it by default into ``build/eco``, and ``signoff/iwf-eco.toml`` is its sign-off configuration,
with a frozen set against release 1.1's final layout. Its whole sign-off with ``--record`` (run
``33-release-1.2-record``) and ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
7bf2fd0 (run ``34-release-1.2``) ended SIGNOFF PASS, and the project's checks pass on the same
layout. The hand-off views in ``views/`` are release 1.2's, and its abstract and pin order are
release 1.1's byte for byte.

Test stimulus
-------------

The bench and the reference model use one sample function. For carrier ``c`` (0 to 15) and air index
``i`` (0 to ``M - 1``), with 32-bit unsigned arithmetic:

.. code-block:: text

   h = (i * 0x9E3779B1 + (c + 1) * 0x85EBCA77) mod 2^32
   h = h xor (h >> 15)
   h = (h * 0x2C1B3C6D) mod 2^32
   h = h xor (h >> 12)
   I = signed15(h[14:0]) >>> (c mod 4)
   Q = signed15(h[29:15]) >>> (c mod 4)

Radio ``L`` samples the air at index ``i`` and frames it at position ``P = (i + LANE_OFFSET_L) mod
1,228,800``, in hyperframe and basic frame as above. Its stream reaches the block after the lane's
arrival delay, which the bench sets per lane.
