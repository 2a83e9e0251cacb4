# Clock-pin slew of a routed level at one corner: the worst transition at
# every register, gate, macro and tree-cell clock pin, against a limit.
# Each corner runs in a session of its own.

source [file join [file dirname [info script]] read_routed.tcl]

set limit $::env(LIMIT_PS)
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
    lappend pins $pin
  }
}
set worst 0.0
set worst_pin ""
set worst_register 0.0
set over 0
set listing [open $::env(OUT) w]
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    incr over
    puts $listing [format "%.1f %s" $slew [get_full_name $pin]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {[get_property $pin is_register_clock] && $slew > $worst_register} {
    set worst_register $slew
  }
}
close $listing
puts [format "clock slew %s %s: worst %.1f ps at %s, worst register clock pin %.1f ps, %d of %d clock pins over %.0f ps" \
  $::env(LEVEL) $::env(CORNER) $worst $worst_pin $worst_register $over [llength $pins] $limit]
