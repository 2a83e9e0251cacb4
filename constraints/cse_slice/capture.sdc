# cse_slice, capture mode

# Clock, from the tester
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Scan test on
set_case_analysis 1 [get_ports test_mode]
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

# Port budgets: every port at a fifth of the tester's period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {0.2 * $period}]
set inputs [get_ports {rst_n rank_valid rank_data[*] cmd_valid cmd_addr[*] cmd_data[*] result_ready bist_start test_mode scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
