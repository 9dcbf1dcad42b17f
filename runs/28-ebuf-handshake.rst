Elastic buffer flush handshake of release 1.2
=============================================

The fix of ``lane_ebuf`` (``eco/lane_ebuf.patch``, commit 15a0e32; units document, Elastic buffer
flush) changes three things. The write pointer is no longer zeroed by the reset itself but one
write cycle later, so the read side, on the faster clock, always sees the flush request first. A
side raises its flush request only once the other side's acknowledge of an earlier flush has been
seen low, and ends its flush one cycle after a new acknowledge, with the other pointer seen at zero.
After a read-side flush the write side holds its acknowledge, and writing, until it has seen the
read pointer at zero. Four registers are added to each buffer (``write_request``, ``read_request``
and one held copy of each acknowledge), and each state synchronizer gains one bit.

Results on release 1.2's RTL (the patched copy in ``build/eco/rtl``):

======================================= =====================================================
run                                     result
======================================= =====================================================
``make unit``                           13 of 13 pass in Verilator and the simulator (the
                                        frozen RTL: 11 of 13, run ``27-ebuf-lone-resets``)
``ebuf_tb``, more seeds                 pass: ``+kinds=11111`` at Verilator seeds 1 to 7, the
                                        lone-reset kinds at seeds 1 to 6, slip_flush and both
                                        rereset runs at seeds 11 to 13
second bench reset runs                 ``lane_core_reset`` and ``lane_reset_alone`` pass, as
                                        on the frozen RTL (verification plan, Runs of the
                                        second testbench)
sign-off on ``signoff/iwf-eco.toml``    PASS in design (14 of 14), bench (20 of 20), coverage
                                        (98.9% of lines, 97.2% of branches; 98.5% and 96.8%
                                        by the first bench alone) and mutants (27 of 30 in
                                        all, 19 of 20 in control; 90% of each by the first
                                        bench alone)
======================================= =====================================================

.. code-block:: text

   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        20 of 20 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 1081 s
           note: survivor 17 (all): ... rotator.turned_re[3] stuck at 1 in 'value > 20'sd32767'
           note: survivor 25 (all): ... clk inverted at pin wclk of fft.gen_serial[5]...store.macro
           note: survivor 28 (all): ... rst_n stuck at 1 in '!rst_n', in the logic of reader.groups[0].group.gate.reset
           note: survivor 105 (control): ... 'if (divide_count == 5'd17) begin' stuck at 0, in the logic of scheduler.symbol

The survivors are the four of the frozen RTL's draw that no port can show (verification plan). None
is in the elastic buffer.

The first form of the fix waited for the acknowledge to fall again before ending a flush, a full
four-phase handshake. It passed the lone-reset kinds but lost entries in ``write_rereset``: with the
read side's synchronizer made 8 to 12 cycles longer, the extra crossing pushed the end of the flush
after the start of the bench's next traffic, 290 errors such as ``1 of entries 6459 to 6509 lost,
with no reset and the buffer never full``. The form that was kept ends a flush on the acknowledge's
rise and lets the request rise during the reset, which brings a flush back to about the frozen RTL's
length, and that run passes unchanged.

Hand mutants of the new handshake are in the verification plan (Elastic buffer flush handshake).
Three are caught, and five survive because other parts of the handshake imply them under a one-cycle
difference between synchronizers. Not run here: the gate-level runs, equivalence and every layout
check, which belong to the ECO's layout.
