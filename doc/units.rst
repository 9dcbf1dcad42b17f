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

============ ======= ==========================================================
bits         field   meaning
============ ======= ==========================================================
115          first   first entry after the lane locked
114:94       position frame position of sample 0
93:92        container container, so carrier ``4L + container``
91:90        count   samples in the entry, 1 to 3
89:60        sample0 ``{I, Q}`` at ``position``
59:30        sample1 at ``position + 1``
29:0         sample2 at ``position + 2``
============ ======= ==========================================================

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

Every core event (slip, drop, lag, lock loss, packet) is counted in the core, and ``cfg_regs`` sets
its ``IRQ_STATUS`` bit when it sees the counter change. The core runs at twice the register clock, so
a one-cycle core pulse could fall between two register clock edges. A write to ``LANE_OFFSET``
toggles a bit that the core compares with its last value.
