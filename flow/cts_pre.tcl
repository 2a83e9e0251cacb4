# Ahead of the clock tree: clock wires on M5, inner nets named apart from the
# ports, a buffer on every port that has none (the scan ports, which the
# stitch wired after port buffering), and the memories' clock pins off the
# clock net, so that the tree builder does not give them a macro tree of
# their own. cts_post.tcl hangs them on the register tree again.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
source [file join [file dirname [info script]] port_buffers.tcl]
puts "nets renamed off port names: [rename_port_named_nets $block]"
set buffered [port_buffers $block $clock_ports]
puts "port buffers: $buffered added"

# Memory clock pins
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "memory clock pins off the tree: [llength $::memory_clock_pins]"
