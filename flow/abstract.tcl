# Abstract and one corner's timing view of the placed cse_slice. Each corner
# runs in a session of its own, so that the view holds only that corner.

set corner $::env(CORNER)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# The view counts from the slice's clock pin; the top adds its own latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cse_slice_$corner -cell_name cse_slice $::env(OUT)/cse_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/cse_slice.lef
}
