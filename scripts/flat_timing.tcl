# Flat timing of cse_top with its slices, one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set problems {}

# Inputs
set inputs [list {*}$::env(LIB_FILES) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) \
  $::env(TOP_SPEF) $::env(SLICE_SPEF) $::env(SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat_timing $mode $corner problem: cannot read $file"
    puts "flat_timing $mode $corner result=FAIL"
    exit 1
  }
}

# Libraries and netlists
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cse_top

# The linker turns a cell that no library holds into an empty box, which
# would drop its paths without an error
set masters {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict incr masters [get_property $instance ref_name]
}
dict for {master count} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend problems "$count instances of $master have no library cell"
  }
}
set slices [get_cells -filter "ref_name == cse_slice" *]
if {![llength $slices]} {
  lappend problems "no instance of cse_slice"
}
puts "linked: [dict size $masters] cell types, slices [lmap slice $slices {get_full_name $slice}]"

# Parasitics of the top, then of each slice copy. The reader only warns
# about a net or pin that the netlist lacks, so its messages count as faults.
set spef_reads [list [list $::env(TOP_SPEF)]]
foreach slice $slices {
  lappend spef_reads [list -path [get_full_name $slice] $::env(SLICE_SPEF)]
}
foreach read $spef_reads {
  set messages ""
  if {[catch {with_output_to_variable messages { read_spef {*}$read }} error]} {
    lappend problems "read_spef $read stopped: $error"
  }
  set faults [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  if {$faults} {
    puts [string range $messages 0 2000]
    lappend problems "read_spef $read: $faults warnings or errors"
  }
}

# Every driver whose net has a load must be annotated in full. Unloaded
# outputs (a full adder's unused carry) have no net in the SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listing [open $reports/parasitics.rpt w]
puts $listing $annotation
close $listing
set missing 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    if {$section eq "partial" && $count > 0} {
      lappend problems "$count drivers with parasitics in part"
    }
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set driver [get_pins -quiet $name]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction != output"]
  if {![llength $driver] || [llength $loads]} {
    incr missing
  }
}
if {$missing} {
  lappend problems "$missing loaded drivers without parasitics"
}

# Reference of the core port budgets: the register nearest the mean clock
# arrival over the top's own registers and the slices' clock pins, as when
# the top is timed with the slices' views. A slice's clock pin arrives as its
# clock net's first cells inside the slice do.
create_clock -name clk -period 714 [get_ports clk]
set_propagated_clock [all_clocks]
proc clk_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name] || [get_property [$pin instance] is_macro]} continue
  set time [clk_arrival $pin]
  if {$time ne ""} {
    dict set arrivals $name $time
  }
}
set slice_pins {}
foreach slice $slices {
  set loads [get_pins -quiet -of_objects [get_nets [get_full_name $slice]/clk] -filter "is_hierarchical == 0 && direction == input"]
  set times [lmap load $loads {clk_arrival $load}]
  set times [lsearch -all -inline -not $times ""]
  if {![llength $times]} {
    lappend problems "no clock arrival inside [get_full_name $slice]"
    continue
  }
  lappend slice_pins [tcl::mathfunc::min {*}$times]
}
set top_times [dict values $arrivals]
set mean [expr {([tcl::mathop::+ {*}$top_times] + [tcl::mathop::+ {*}$slice_pins]) / ([llength $top_times] + [llength $slice_pins])}]
set ::core_reference ""
set nearest ""
dict for {name time} $arrivals {
  if {$nearest eq "" || abs($time - $mean) < $nearest} {
    set nearest [expr {abs($time - $mean)}]
    set ::core_reference $name
  }
}
puts [format "core reference: %s, %.1f ps from the mean of %.1f ps over %d top registers and %d slice clock pins" \
  $::core_reference $nearest $mean [llength $top_times] [llength $slice_pins]]
delete_clock [get_clocks clk]

# Constraints of the mode, behind the built tree
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC) }
set faults [regexp -all -line {^\[(WARNING|ERROR)} $messages]
if {$faults} {
  puts $messages
  lappend problems "read_sdc $::env(SDC): $faults warnings or errors"
}
set_propagated_clock [all_clocks]
if {[info commands mean_clock_arrival] ne ""} {
  puts [format "mean clk arrival over every register: %.1f ps" [mean_clock_arrival clk]]
}

# Constraint gaps
check_setup -verbose > $reports/check_setup.rpt
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
if {$unclocked} {
  lappend problems "$unclocked register clock pins without a clock"
}

# Slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_fails [sta::endpoint_violation_count max]
set hold_fails [sta::endpoint_violation_count min]
if {$setup < 0} {
  lappend problems "setup misses at $setup_fails endpoints"
}
if {$hold < 0} {
  lappend problems "hold misses at $hold_fails endpoints"
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/setup_misses.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/hold_misses.rpt
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  foreach end [lrange $ends 0 4] {
    puts [format "worst %s %8.1f ps  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}

# Clock slew at every pin of the clock network, for information. The
# sign-off clock check holds it to 60 ps at the slow corner.
set clock_slews {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} {
      lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set worst_clock_slew [lindex $clock_slews 0 0]
set slow_clock_pins 0
set listing [open $reports/clock_slew.rpt w]
foreach entry $clock_slews {
  lassign $entry slew pin
  if {$slew <= 60} break
  incr slow_clock_pins
  puts $listing [format "%7.1f %s" $slew $pin]
}
close $listing
puts [format "clock slew: worst %.1f ps over %d clock network pins, %d over 60 ps" \
  $worst_clock_slew [llength $clock_slews] $slow_clock_pins]

# Summary
foreach problem $problems {
  puts "flat_timing $mode $corner problem: $problem"
}
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [format "flat_timing %s %s setup_ps=%.1f hold_ps=%.1f setup_fails=%d hold_fails=%d clock_slew_ps=%.1f clock_pins_over_60ps=%d result=%s" \
  $mode $corner $setup $hold $setup_fails $hold_fails $worst_clock_slew $slow_clock_pins $result]
puts $summary
set file [open $reports/summary.txt w]
puts $file $summary
foreach problem $problems {
  puts $file "problem: $problem"
}
close $file
if {$result ne "PASS"} {
  exit 1
}
