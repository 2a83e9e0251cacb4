# Setup repair on the placed design, ahead of detailed placement. Hold waits
# for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
