# cse_top from the placed design on: clock tree, routing and the final
# database, with the routed slice's views and GDS. Placement keeps config.mk
# alone.

include $(PROJECT)/flow/cse_top/config.mk

# The routed slice: its abstract, a timing view for each corner and its GDS
SLICE_VIEWS = $(PROJECT)/build/cse_slice/views
export ADDITIONAL_GDS = $(PROJECT)/build/cse_slice/final/final.gds

# Clock tree: BUFx12 leaves on M5, balanced against the slices' clock pins as
# their views give them, and repair once the constraints see the built tree.
# Leaves span at most 30 um, since one of 14 pins along a write-buffer bank
# (70 um) gave 84.5 ps of clock-pin slew at TT (run T3).
export LEVEL_SDC = $(PROJECT)/flow/cse_top/cts.sdc
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -max_slew 50 -max_skew 25 -sink_clustering_size 20 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
# Hold at the tree is mended only where it misses by more than 30 ps. On
# placement estimates the repair overshot: the slice's command inputs took
# four hold buffers, ended 47 ps over at FF after extraction and 10 ps short
# of setup at SS (run S2). The ECO round mends hold on extracted parasitics.
export HOLD_SLACK_MARGIN = -30

# Routing
# No repair at global route. There its hold repair added thousands of
# buffers on paths that the extracted design meets by far (run T2: 4,763 at
# the top, where slice to crossbar ended 200 ps over at FF, and 9.9% of the
# top's cell area in hold buffers). The ECO round repairs on extracted
# parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 64
