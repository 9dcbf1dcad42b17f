Synthesis margin for placement
==============================

The first placement of the full RTL (with the FFT and reorder joined by a stand-in wrapper, the
same connection that the top now makes) missed the clock by more than the target of -47 ps.
The worst paths ran through the constant rotators of FFT stages 4, 8 and 9:

.. code-block:: text

   fft.gen_serial[9].gen_inner.pe.gen_path[1].gen_twiddle.gen_w32.rotator.product_re_cos[25]/D
                                     871.92  933.56  -61.64 (VIOLATED)

Synthesis had built the netlist exactly to the clock by its own estimate, with the sign-off's
5% derate and no allowance for what placement loses on wires and legalization. We tried two
settings against the same RTL and placement flow:

* a layout estimate with a further 5% of late derate, and SLVT priced at a quarter of the
  default leakage penalty (the cap of 28% leaves plenty of room);
* the higher synthesis effort, at twice the run time.

======================== ============ ============ ============= =============
synthesis                setup WNS    setup TNS    SLVT, placed  synthesis time
======================== ============ ============ ============= =============
as before                -61.6 ps     -285.7 ps    3.3%          49 s
derate and SLVT price    -23.2 ps     -78.0 ps     3.3%          43 s
higher effort            -68.9 ps     -935.6 ps    3.7%          98 s
======================== ============ ============ ============= =============

The second setting is kept. Synthesis then uses 11.3% SLVT cells, and placement's repair brings
the share down to 3.3%, far under the cap. Placement timing is at SS with ideal clocks, scan
flops, clock gates, 5% derates and the setup uncertainty. Each figure is one run; placement
varies by some picoseconds from run to run, which was not measured.
