# A routed level at one corner: its libraries, final database, parasitics
# and constraints, with the clocks propagated.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
# Parasitics ahead of the constraints, since the port budgets count from the
# mean clock arrival that the constraints compute when they are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
