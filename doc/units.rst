Nesosilicate-IWF units
======================

This is the block's inside: the units, the signals between them, and who owns which clock. It is kept
next to the specification so that a unit can be changed without reading the others' code.

Conventions
-----------

Inside a unit the clock is ``clk`` and the reset is ``rst_n``, synchronous and active low, taken from
the domain's ``reset_sync``. Port handshakes are also gated by ``rst_n_async``, which falls at once
with the reset input. Shared sizes and the elastic buffer's entry layout are in ``iwf_pkg``.

============== ================================================================================
wrapper        use
============== ================================================================================
reset_sync     asynchronous assertion, release after two edges, then two more plain flops for the
               synchronous reset; bypassed by ``test_mode``
sync_bit       two-flop synchronizer for level signals and toggles
clock_gate     the kit's integrated clock gate, with the domain's reset ORed into the enable and
               ``scan_en`` on the test pin
ram_ring       ring store, fakeram7_256x256
ram_reorder    reorder bank, fakeram_256x128
regfile_128x64 shuffle store, fakeregfile_128x64, both ports on one clock
regfile_64x64  shuffle store, fakeregfile_64x64
============== ================================================================================

Elastic buffer entry
--------------------

============ ========= ==========================================================
bits         field     meaning
============ ========= ==========================================================
115          first     first entry after the lane locked
114:94       position  frame position of sample 0
93:92        container container, so carrier ``4L + container``
91:90        count     samples in the entry, 1 to 3
89:60        sample0   ``{I, Q}`` at ``position``
59:30        sample1   at ``position + 1``
29:0         sample2   at ``position + 2``
============ ========= ==========================================================

Elastic buffer flush
--------------------

Each side of ``lane_ebuf`` is reset by either domain's reset input, through that domain's reset
synchronizers, so a lane reset or a core reset reaches both sides, a few cycles apart and in either
order. A reset of one side must throw away what the buffer holds and leave both pointers at zero, and
neither side may move before it has seen the other's pointer at zero. Otherwise the read side can
take an entry that was written before the reset, or the write side can write against a stale read
pointer. Release 1.2 changes the handshake for this (the frozen RTL failed ``ebuf_tb +kinds=01000``
and ``+kinds=10000``, run ``27-ebuf-lone-resets``).

Each side has three handshake registers: ``flush`` (this side is flushing and stopped), ``request``
and ``ack`` (this side's answer to the other side's request). They cross in the two state
synchronizers beside the Gray pointers. A flush goes like this, for the write side (the read side
mirrors it):

1. The reset sets ``write_flush``. The write side stops at once and its pointer stays where it was
   for that cycle. From the next cycle on, ``write_flush`` holds the write pointer at zero.
2. ``write_request`` rises once ``read_ack`` is seen low, during the reset too.
3. The read side stops and zeroes its pointer as soon as it sees the flush or the request, drops a
   waiting entry, and acknowledges the request.
4. The write side ends its flush one cycle after it sees ``read_ack``, and only with the read
   pointer seen at zero. The acknowledge is used one cycle late so that the read pointer it covers
   has crossed as well. The flush cannot end while the side is still in reset.
5. The read side reads again once it sees both ``write_flush`` and ``write_request`` low. By then
   the zeroed write pointer has crossed too.

A read-side flush differs in two places. The read pointer is zeroed only while the write side's
acknowledge is seen, because the write side has stopped by then. And the write side holds its
acknowledge, and keeps writing stopped, until it has seen the read pointer at zero, so that no write
is made against a stale read pointer. The read side cannot move before the write side writes, so
that zero is always seen.

Why this holds for any order, length and spacing of the resets:

* A request rises only once the other side's acknowledge of any earlier request has been seen low,
  so an acknowledge that ends a flush always answers that flush's request. The frozen RTL ended a
  second flush on the acknowledge of the first (``+kinds=10000``). The acknowledge of an earlier
  request always falls, because it follows the request, which stays low until then. On the read
  side the rule is needed: without it an old acknowledge of the write side ends a second read-side
  flush early, and old entries are read again (a hand mutant without it fails ``+kinds=10000``).
  On the write side an old acknowledge is
  harmless, because the read side zeroes its pointer on the write side's flush itself, and a hand
  mutant without the rule there passes every run (verification plan, Elastic buffer flush
  handshake).
* The write pointer goes to zero one write cycle after the flush request is raised, and the write
  clock (368.64 MHz) is slower than the read clock (1062.5 MHz). The read side therefore sees the
  request no later than the zeroed pointer, in the same cycle at worst, and the request wins. The
  frozen RTL zeroed the pointer in the reset's own cycle, and a request that resolved one cycle late
  let the read side take a stale entry (``+kinds=01000``). This is the one place where the clock
  ratio matters: a write clock faster than the read clock would need the pointer held longer.
* A pointer is zeroed only while the other side is stopped, and a side checks the other's pointer
  at zero after the acknowledge that stops it, so a pointer that it has seen at zero cannot have
  moved since.
* A second reset during a flush only sets ``flush`` again. The request stays as it was, no pointer
  moves, and the flush ends after the last reset on an acknowledge of its own request.

A flush of either side takes about 20 ns with the plain synchronizers and the two clocks' nominal
frequencies, and about 10 ns more when it must wait for an earlier acknowledge to fall.
Writes presented during a flush are dropped without a slip, as a lane that has just been reset has
no lock and sends no entries.

Signals between units
---------------------

======================== ====================== =====================================================
from                     to                     signals
======================== ====================== =====================================================
lane_rx (rx)             lane_ebuf              ``entry_valid``, ``entry_data[115:0]``, ``locked``
lane_ebuf (core side)    ring_writer            ``read_valid``, ``read_data[115:0]``, ``read_ready``,
                                                ``slip`` (one core cycle per dropped write)
timing_in                ring_writer            ``tu_valid``, ``tu_frame[9:0]``, ``tu_position[20:0]``
ring_writer (per lane)   ring_bank (x4)         ``write_valid``, ``write_address[7:0]``,
                                                ``write_data[255:0]``, ``write_ready``
ring_writer              symbol_scheduler       per carrier ``active``, ``join_index[30:0]``,
                                                ``written_index[30:0]``; per lane ``synced``
symbol_scheduler         ring_writer            per carrier ``waiting``, ORed in ``iwf`` with
                                                ``reading`` into ``window_issued``
ring_read                ring_writer            per carrier ``reading``
symbol_scheduler         ring_read              ``issue_valid``, ``issue_ready``, ``issue_carrier[3:0]``,
                                                ``issue_window[30:0]``, ``issue_frame_id[7:0]``,
                                                ``issue_subframe[3:0]``, ``issue_slot[5:0]``,
                                                ``issue_symbol[5:0]``
ring_read                ring_bank (x16)        ``read_enable``, ``read_address[7:0]``,
                                                ``read_data[255:0]``
ring_read                fft1024                ``in_valid``, ``in_first``, ``in_data[3:0][31:0]``
ring_read                ecpri_packetizer       ``meta_valid``, ``meta_carrier[3:0]``, ``meta_frame_id``,
                                                ``meta_subframe``, ``meta_slot``, ``meta_symbol``,
                                                ``meta_stale``, pushed once a carrier's window is read
fft1024                  out_reorder            the FFT's output order, private to the two
out_reorder              bfp_compress           ``bank_ready``, ``read_enable``, ``read_address[7:0]``,
                                                ``read_data[127:0]``, ``bank_done``
out_reorder              all of the FFT path    ``advance``, the common enable
cfg_regs (cfg)           core units             settings, read directly over the 2:1 boundary
core units               cfg_regs               status and counters, read directly
======================== ====================== =====================================================

Issued windows and rejoin
-------------------------

A carrier's windows of the symbol being issued must be read as they were written, even when the
carrier leaves meanwhile (specification, Carriers, join index and tracking). Two things in
``ring_writer`` see to that.

* ``join_index`` and ``written_index`` take the core reset alone (the writer's ``core_rst_n``
  port). Every other register of the writer also takes the lane reset. The scheduler's slack test
  reads ``written_index`` of the head of its issue list, which may belong to a lane that has just
  been reset. With the index cleared to 0, a window whose first sample lies in frames 512 to 1023
  would be taken as spent and dropped, because the drop interval from ``window_first + 1,985`` to
  ``window_first + M/2`` then wraps past 0.
* A carrier that is not active takes its bit of ``CARRIER_ENABLE`` into ``carrier_on`` only while
  its ``window_issued`` is low. ``waiting`` is the scheduler's ``issue_mask``, the carriers of the
  symbol being issued whose turn has not come. ``reading`` marks the carriers of the ring read's
  pending command and of the command whose reads are under way, until the end of the block that
  holds its last read. While either is set, the carrier does not join, so it writes nothing and its indices stay.
  An active carrier is not held, so it writes on while its own window waits or is read.

The hold is in place before a rejoin could start. A carrier can still enter the issue list at the
first clock edge after it stops being active, because ``tracked`` follows ``active`` through one
register, and ``carrier_on`` takes ``window_issued`` at the next edge. Every event that moves a
lane's index clears ``synced``, and the next join needs a frame choice of nine cycles and the five
stages of the pipeline behind it, so the earliest write of the new stream comes at least 15 cycles
after the carrier stopped. A carrier disabled and enabled again within those cycles can rejoin
first, but its lane's index has not moved, so its writes go past the window.

Every core event (slip, drop, lag, lock loss, packet) is counted in the core, and ``cfg_regs`` sets
its ``IRQ_STATUS`` bit when it sees the counter change. The core runs at twice the register clock, so
a one-cycle core pulse could fall between two register clock edges. A write to ``LANE_OFFSET``
toggles a bit that the core compares with its last value.
