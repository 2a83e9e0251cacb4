# cse_top, shift mode

# Clocks: the tester drives clk and reg_clk together, in phase
set period 10000
set tap_period 20000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan test on
set_case_analysis 1 [get_ports test_mode]
# Scan shift on
set_case_analysis 1 [get_ports scan_en]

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

# Port budgets: a fifth of the tester's period, the TAP's own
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
set budget [expr {0.2 * $period}]

set core_inputs [get_ports {rank*_valid rank*_data[*] result_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {result_valid result_data[*] result_rank[*] result_tag[*] result_last scan_out[*]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max $budget $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max $budget $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -min 0 [get_ports {tdo tdo_en}]

# Resets
# In scan test the core and register-port resets bypass their synchronizers
# and the tester holds both pins high from before the first shift until
# after the last capture. The TAP's reset stays asynchronous.
# Core reset pin held off by the tester
set_case_analysis 1 [get_ports rst_n]
# Register-port reset pin held off by the tester
set_case_analysis 1 [get_ports reg_rst_n]
# TAP reset pin: the TAP's flops keep the asynchronous trst_n of IEEE 1149.1
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
# TAP reset pin: leaves Test-Logic-Reset only on a later tms edge
set_false_path -hold -from [get_ports trst_n]


# Register port to core: while scan_en is 1 every flop takes SI, so the
# request's synchronizer and held fields carry nothing on D. The chains pass
# from reg_clk's flops to clk's through lockup latches onto SI pins, which
# stay fully timed.
set port_capture [get_pins {u_reg_port.u_request_sync.stage1*/D u_reg_port.access_*/D}]
# Register port to core, D pins only: bounded by one period
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to $port_capture
# Register port to core, D pins only: no hold relation in shift
set_false_path -hold -from [get_clocks reg_clk] -to $port_capture
# Core to register port: the acknowledge's synchronizer and the read data
# carry nothing on D while scan_en is 1. Scan inputs reach reg_clk flops on
# SI, which stay fully timed.
set core_capture [get_pins {u_reg_port.u_core_sync.stage1*/D u_reg_port.reg_rdata*/D}]
# Core to register port, D pins only: bounded by one period
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to $core_capture
# Core to register port, D pins only: no hold relation in shift
set_false_path -hold -from [get_clocks clk] -to $core_capture

# Crossings
# TAP to core: the BIST start request, a level through a two-stage synchronizer
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# TAP to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP: BIST status levels through two-stage synchronizers
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Core to TAP: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
