# Abstract and one corner's timing view of the routed cse_slice, from
# extracted parasitics. Each corner runs in a session of its own, so that the
# view holds only that corner.

set corner $::env(CORNER)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(WIRE_VALUES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/cse_slice_$corner.spef
read_spef $::env(OUT)/cse_slice_$corner.spef

# Constraints after the parasitics, as the port budgets count from the mean
# clock arrival on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Mean clock arrival at the slice's registers, for the top's tree
set mean_file [open $::env(OUT)/cse_slice_${corner}_clock.txt w]
puts $mean_file [format %.1f [mean_clock_arrival clk]]
close $mean_file

# The view counts from the slice's clock pin; the top adds its own latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cse_slice_$corner -cell_name cse_slice $::env(OUT)/cse_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/cse_slice.lef
}
