# DEF and slow-corner timing of a placed level

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
write_def $::env(DEF)

read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_paths.txt

set block [ord::get_db_block]
set total 0
set flavours {R 0 L 0 SL 0}
set area 0.0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set summary [open $reports/summary.txt w]
puts $summary "level $::env(LEVEL)"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $total"
puts $summary "cell_area_um2 [format %.1f $area]"
dict for {flavour count} $flavours {
  puts $summary "cells_$flavour $count ([format %.1f [expr {100.0 * $count / max($total, 1)}]]%)"
}
close $summary
set summary [open $reports/summary.txt]
puts [read $summary]
close $summary
