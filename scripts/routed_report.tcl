# Timing of a routed level at one corner from its final database and
# parasitics, and the nets that have pins but no wire. Each corner runs in a
# session of its own.

source [file join [file dirname [info script]] read_routed.tcl]

set reports $::env(REPORTS)
set corner $::env(CORNER)
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.txt

# Signal nets with two or more pins and no routing
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set list [open $reports/unrouted_$corner.txt w]
puts $list [join $unrouted \n]
close $list

puts "routed $::env(LEVEL) $corner: setup_ps [format %.1f [sta::worst_slack -max]] tns_ps [format %.1f [sta::total_negative_slack -max]] hold_ps [format %.1f [sta::worst_slack -min]] unrouted [llength $unrouted]"
