Reset paths to the handshake outputs
====================================

The first placement of a trial top with the real port list failed setup on three paths from
``cfg_rst_n`` to the AXI4-Lite ready outputs:

.. code-block:: text

   Startpoint: cfg_rst_n (input port)
   Endpoint: s_axil_wready (output port clocked by cfg_clk)
                           941.00  941.00   max_delay
                        -1030.00  -89.00   output external delay
                                -210.13   slack (VIOLATED)

Each reset input had one bound, ``set_max_delay`` of one period from the pin, meant for the
synchronizers' asynchronous stages. The reset also closes the handshake outputs at once through
the asynchronous stage, and on a path that ends at an output the timer subtracts the output's
budget from the bound, which left a negative time.

The fix bounds those paths on their own: from ``core_rst_n`` to the ``m_axis`` outputs with
941 + 420 ps, and from ``cfg_rst_n`` to the AXI4-Lite outputs and ``irq`` with 1,882 + 1,030 ps,
so that the reset reaches each output within one period of its domain. The first bound stays on
the paths into the synchronizers.

===================================== ========= ========
path                                  before    after
===================================== ========= ========
cfg_rst_n to s_axil_wready, slack     -210 ps   met
cfg_rst_n to s_axil_awready, slack    -209 ps   met
===================================== ========= ========

On the full RTL the same bounds leave the worst reset path, ``core_rst_n`` to ``m_axis_tvalid``,
with 314 ps of slack at placement.
