# cse_slice from the placed design on: clock tree, routing and the final
# database. Placement keeps config.mk alone.

include $(PROJECT)/flow/cse_slice/config.mk

# Clock tree: BUFx12 leaves on M5, slew aimed under the 60 ps limit at SS,
# and repair once the constraints see the built tree. Tree wires bounded at
# 40 um brought every clock pin under 33 ps at TT but added 50 ps of
# insertion, which left the top's slice clock gates 19 ps short of their
# enable's setup (runs S11 and T6).
export LEVEL_SDC = $(PROJECT)/constraints/cse_slice/func.sdc
export PRE_CTS_TCL = $(PROJECT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} -max_slew 50 -max_skew 25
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
