# One mode's constraints of a routed level as the timer holds them, with the
# budgets that the SDC computes resolved to numbers, for hand-off. A first
# session reads the mode's SDC and writes it out with the slack at every port;
# a second reads the written file alone and must find the same slack.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slack at every port, and the worst and total
set slacks {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend slacks [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
lappend slacks [list worst [sta::worst_slack -max] [sta::worst_slack -min]]
lappend slacks [list total [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
puts "handoff $::env(LEVEL) $::env(MODE) from [file tail $::env(SDC)]: setup [format %.3f [sta::worst_slack -max]] ps, hold [format %.3f [sta::worst_slack -min]] ps"

# The first session writes, the second checks what was written
if {[info exists ::env(WRITE)]} {
  write_sdc $::env(WRITE)
  set file [open $::env(SLACK) w]
  puts $file [join $slacks \n]
  close $file
  if {![file exists $::env(WRITE)] || [file size $::env(WRITE)] == 0} {
    error "handoff: $::env(WRITE) was not written"
  }
} else {
  # Nothing but constraints: no sourced file, variable, procedure or expression
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*(source|set|proc|expr|if|foreach)\s.*} $text line]} {
    error "handoff: $::env(SDC) still holds '$line'"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\[expr} $text word]} {
    error "handoff: $::env(SDC) still holds '$word'"
  }

  set file [open $::env(SLACK)]
  set expected [split [string trim [read $file]] \n]
  close $file
  if {[llength $expected] != [llength $slacks]} {
    error "handoff: [llength $slacks] slack entries against [llength $expected] from the mode's SDC"
  }
  set differences 0
  foreach want $expected have $slacks {
    foreach old [lrange $want 1 2] new [lrange $have 1 2] {
      if {$old ne $new && !([string is double -strict $old] && [string is double -strict $new] && abs($old - $new) <= 0.01)} {
        puts "handoff: [lindex $have 0]: slack $new ps, $old ps under the mode's SDC"
        incr differences
      }
    }
  }
  if {$differences > 0} {
    error "handoff: $::env(SDC) differs from the mode's SDC in $differences slack figures"
  }
  puts "handoff $::env(LEVEL) $::env(MODE): the written SDC gives the same slack at [llength $slacks] places"
}
