# cse_slice from the placed design on: clock tree, routing and the final
# database. Placement keeps config.mk alone.

include $(PROJECT)/flow/cse_slice/config.mk

# Clock tree: BUFx12 leaves on M5, slew aimed under the 60 ps limit at SS,
# and repair once the constraints see the built tree
export LEVEL_SDC = $(PROJECT)/constraints/cse_slice/func.sdc
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -max_slew 50 -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# Routing
export DETAILED_ROUTE_END_ITERATION = 64
