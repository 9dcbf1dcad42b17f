# Clock tree, routing and finishing settings for iwf (OpenROAD-flow-scripts), read after the
# settings of the earlier stages so that a change here starts the flow at the clock tree
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The release that the layout builds (mk/flow.mk passes it)
RELEASE ?= 1.1
ifeq ($(filter 1.0 1.1,$(RELEASE)),)
$(error RELEASE is 1.1 or 1.0, not $(RELEASE))
endif

# Clock tree
# SRAM clock pins come off the tree while it is built, and the constraints are read again once it
# stands, so that the port budgets count from its mean arrival; repair then runs in the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the insertion under the specification's 350 ps across the die; they are about
# 1% of the cells
CTS_ARGS_1.0 = -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL
# Release 1.1: each clock gate's branch is a tree of its own with its own root, so that a gate with
# a few registers gets a small root and small buffers: the builder picks each cell, the roots too,
# from BUFx4f up to BUFx24 by the load (release 1.0's list put a BUFx24 at the root of every gated
# branch, about 3.7 mW in the first gated trial). The leaves aim at 50 ps of slew at SS, which the
# TT sign-off limit of 60 ps covers, in place of the builder's own 33 ps: the registers' clock
# power is flat over that range and the tree needs fewer cells. The clock gates make the builder
# balance gated branches against free ones, and without a bound it and the repairs after it spend
# skew on the gates' enable paths (98 ps in core_clk in a trial, against the specification's 80);
# the skew bound of 40 ps leaves room for routing.
CTS_CELLS_1.1 = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_ARGS_1.1 = -buf_list {$(CTS_CELLS_1.1)} -root_buf {$(CTS_CELLS_1.1)} -max_skew 40 -max_slew 50
export CTS_ARGS = $(CTS_ARGS_$(RELEASE))
# SRAM clock pins hang on the nearest register leaf (1.0), or on the nearest register or gate leaf
# that arrives at most the lead before and the window after the registers' median leaf (1.1, see
# clock_finish.tcl)
SRAM_CLOCK_LEAF_1.0 = nearest
SRAM_CLOCK_LEAF_1.1 = timed
export SRAM_CLOCK_LEAF = $(SRAM_CLOCK_LEAF_$(RELEASE))
export SRAM_CLOCK_WINDOW = 5
# Reset inputs whose shift-mode removal the repairs bound, and the domains whose reset pins they
# bound (clock_finish.tcl)
SHIFT_REMOVAL_PORTS_1.0 = cfg_rst_n
SHIFT_REMOVAL_PORTS_1.1 = cfg_rst_n core_rst_n rx_rst_n*
export SHIFT_REMOVAL_PORTS = $(SHIFT_REMOVAL_PORTS_$(RELEASE))
SHIFT_REMOVAL_CLOCKS_1.0 = core_clk
SHIFT_REMOVAL_CLOCKS_1.1 = core_clk cfg_clk
export SHIFT_REMOVAL_CLOCKS = $(SHIFT_REMOVAL_CLOCKS_$(RELEASE))
export SRAM_CLOCK_LEAD = 35
# Hold margin: the flow's view of hold read 3.5 ps better than the sign-off's in run 10, on other
# extracted wires. Setup margin: the FFT rotators' multipliers fill the period at the slow corner, so
# the tree and global-route repairs leave them room that a small change upstream does not use up;
# the routed ECO repairs to zero.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final database, parasitics and layout
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
