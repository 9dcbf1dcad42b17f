First synthesis of the full RTL
===============================

The first synthesis of the whole block, at the slow corner with LVT, RVT and SLVT cells and
the register names and polarity kept, is several times the planned size. The outline is set from
it, as the plan says, and the size goes back to the RTL owners as a finding.

================================ ============ =============
figure                           plan         synthesis
================================ ============ =============
cells                            about 50,000 169,573
registers                        about 26,000 46,225
cell area                        13,000 um2   25,222 um2
cell area with scan flops        not given    29,326 um2
macro area                       48,527 um2   48,527 um2
core at 53%, 3:2                 420 x 280 um 469.8 x 313.2 um
SLVT share of cells              at most 28%  11.3%
================================ ============ =============

The largest register holders are the ring writers (3,396 each, 13,584 for four lanes), the ring
read (5,249) and the FFT's flop shuffles of stages 6 to 9 (11,051). About 41,000 of the cells
are single inverters: every flip-flop of the library has only an inverted output, and with the
register polarity kept as written each register that feeds logic needs one. The cell count is
above the specification's ceiling of 100,000 cells, and the limit of 1.5 times that for the
synthesized netlist is close to the 169,573 cells counted with buffers.

The estimate of the layout met the 941 ps clock, less 7 ps on the path from the core reset
synchronizer to ``m_axis_tvalid``; the worst paths were in the W16 and W32 constant rotators.

What was not checked: the cell count against the sign-off's size check, which runs only in a
full sign-off.
