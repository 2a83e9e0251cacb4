# cse_slice, functional mode

# Clock
set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan test off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the staging banks have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets.
# Every slice port meets a top register one cycle away. The longest such path
# runs from a slice's north edge along the band to the crossbar in the
# column, about 200 um, and takes about 300 ps of wire and repeaters. Of the
# 693 ps left after the setup uncertainty, the top gets 400 ps: the 300 ps of
# wire, 30 ps of setup or clock-to-output at its register and 70 ps for the
# skew between the two clock trees. That leaves the slice 293 ps from its
# clock pin to its port, and so the delay outside is 400 ps both ways.
# Rank beats come from the south pins straight below the slice: the
# specification's 286 ps at the top's pins, the top's port buffer and a few
# microns of wire give 330 ps.
# The test ports get a fifth of the period, as at the top, and the scan
# outputs 40 ps more outside, for the top's port buffer and its wire to the
# east edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test_budget [expr {0.2 * $period}]

set rank_inputs [get_ports {rank_valid rank_data[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set top_inputs [get_ports {rst_n cmd_valid cmd_addr[*] cmd_data[*] result_ready bist_start}]
set test_outputs [get_ports {scan_out[*]}]
set top_outputs [get_ports {cmd_ready result_valid result_data[*] result_dest[*] result_tag[*] result_last busy done done_tag[*] stage_free[*] overflow error bist_done bist_fail[*]}]

set_input_delay {*}$core -max 330 $rank_inputs
set_input_delay {*}$core -min 0 $rank_inputs
set_input_delay {*}$core -max 400 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs
set_output_delay {*}$core -max [expr {$test_budget + 40}] $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# Scan outputs
# The end latches open half a cycle late for the next slice's hold in shift,
# so at this clock their outputs have half a period. While scan_en is 0 the
# scan outputs reach only the next slice's SI pins, and the slice's
# equivalence proof with scan_en held at 0 shows that scan_in drives no
# register or output, so setup is left to shift mode; hold stays timed.
set_false_path -setup -to [get_ports {scan_out[*]}]
