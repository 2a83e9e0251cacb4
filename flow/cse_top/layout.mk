# cse_top from the placed design on: clock tree, routing and the final
# database, with the routed slice's views and GDS. Placement keeps config.mk
# alone.

include $(PROJECT)/flow/cse_top/config.mk

# The routed slice: its abstract, a timing view for each corner and its GDS
SLICE_VIEWS = $(PROJECT)/build/cse_slice/views
export ADDITIONAL_GDS = $(PROJECT)/build/cse_slice/final/final.gds

# Clock tree: BUFx12 leaves on M5, balanced against the slices' clock pins as
# their views give them, and repair once the constraints see the built tree
export LEVEL_SDC = $(PROJECT)/flow/cse_top/cts.sdc
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -max_slew 50 -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 12

# Routing
export DETAILED_ROUTE_END_ITERATION = 64
