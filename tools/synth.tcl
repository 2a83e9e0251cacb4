# Synthesis of one level with gatesyn. The Makefile (tools/tools.mk) passes
# the design, libraries and constraints in the environment.

set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)

# Libraries: slow corner, RVT first so that flops and clock buffers are RVT,
# macros last because the first file sets the units
foreach library $env(SYNTH_LIB_FILES) {
  read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

foreach lef $env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# Port budgets count from the registers' mean clock arrival, so the clock
# tree's depth takes nothing from them
set_layout_estimate -figures {latency 0}

set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and polarity for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

if {[llength $env(SYNTH_RESETS)]} {
  set_reset_inputs $env(SYNTH_RESETS)
}
foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_RTL_FILES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The inner stages guide eqcheck; they leave the netlist as it is
synthesize -stages $reports/stages
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
