# One corner's parasitics and timing view of a routed level, for hand-off.
# Each corner runs in a session of its own, so that the view holds only that
# corner.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(WIRE_VALUES)

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# Constraints after the parasitics, as the port budgets count from the mean
# clock arrival on the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "handoff $::env(LEVEL) $::env(CORNER): setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# The view counts from the level's clock pins; its user adds the latency up to them
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(LIB)

foreach output [list $::env(SPEF) $::env(LIB)] {
  if {![file exists $output] || [file size $output] == 0} {
    error "handoff: $output was not written"
  }
}
