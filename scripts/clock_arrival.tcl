# Clock insertion at the top's registers of clk at one corner, without
# derates: mean, earliest and latest. The slices count by their clock pins
# in the top's budgets, so their instances are left out here.

source [file join [file dirname [info script]] read_routed.tcl]
unset_timing_derate

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[get_property [lindex [get_property $pin clocks] 0] name] ne "clk"} {
    continue
  }
  if {[string match cse_slice* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "clock arrival: no register of clk found"
}

set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
puts [format "clock arrival %s %s: %d registers of clk, mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
  $::env(LEVEL) $::env(CORNER) [llength $arrivals] [expr {$sum / [llength $arrivals]}] \
  [lindex $arrivals 0] [lindex $arrivals end]]
