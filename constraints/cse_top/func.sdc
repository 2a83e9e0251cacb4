# cse_top, functional mode

# Clocks
set period 714
set port_period 4000
set tap_period 20000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan test off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the memories have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# Flat timing of the whole block names the register nearest the mean
# arrival at the top's registers and the slices' clock pins in
# ::core_reference, as the block alone is timed
if {[info exists ::core_reference]} {
  set core [list -clock clk -reference_pin [get_pins $::core_reference]]
} else {
  set core [at_mean_arrival clk]
}
set port [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]
set test_budget [expr {0.2 * $period}]

set rank_inputs [get_ports {rank*_valid rank*_data[*]}]
set_input_delay {*}$core -max 286 $rank_inputs
set_input_delay {*}$core -min 0 $rank_inputs

set_input_delay {*}$core -max 321 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_rank[*] result_tag[*] result_last}]
set_output_delay {*}$core -max 321 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 2000 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 2000 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# Resets
# Core reset pin: reaches only the asynchronous pins of the core reset
# synchronizer, so one core period bounds it
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Core reset pin: released through that synchronizer, so no hold check
set_false_path -hold -from [get_ports rst_n]
# Register-port reset pin: reaches only its own reset synchronizer
set_max_delay $port_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Register-port reset pin: released through that synchronizer
set_false_path -hold -from [get_ports reg_rst_n]
# TAP reset pin: the TAP's flops keep the asynchronous trst_n of IEEE 1149.1
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
# TAP reset pin: leaves Test-Logic-Reset only on a later tms edge
set_false_path -hold -from [get_ports trst_n]

# Scan chains
# While scan_en is 0 the scan pins reach only SI pins of flops that take D,
# so the chains carry data only in shift mode, which times them. The
# equivalence proofs of both levels with scan_en held at 0 show that scan_in
# drives no register and that the scan outputs are not part of the function.
# Into the slices; a path passes the pin whether the slice is a view or read flat
set_false_path -through [get_pins u_slice*/scan_in*]
# Scan outputs: setup only, hold stays timed
set_false_path -setup -to [get_ports {scan_out[*]}]
# The top's own chains start at the register port's reg_clk flops, which the
# clk crossing bound doesn't suit; one register-port period bounds them
set_max_delay $port_period -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks reg_clk]

# Crossings
# Register port into the core: the request passes a two-stage synchronizer,
# and address and write data stay still from before it until after the
# acknowledge, so one core period bounds the skew between their bits
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Register port into the core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Core to register port: the acknowledge passes a two-stage synchronizer and
# the read data stays still while it is 1
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Core to register port: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# TAP to core: the BIST start request, a level through a two-stage synchronizer
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# TAP to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP: BIST status levels through two-stage synchronizers
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Core to TAP: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
