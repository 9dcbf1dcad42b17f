# Clock tree, routing and finishing settings for iwf (OpenROAD-flow-scripts), read after the
# settings of the earlier stages so that a change here starts the flow at the clock tree
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# SRAM clock pins come off the tree while it is built, and the constraints are read again once it
# stands, so that the port budgets count from its mean arrival; repair then runs in the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the insertion under the specification's 350 ps across the die; they are about
# 1% of the cells
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL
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
