# Abstract and netlists of a routed level, for hand-off

read_db $::env(ODB)
set block [ord::get_db_block]
set supply_layer [[ord::get_db_tech] findLayer $::env(SUPPLY_LAYER)]

# Supply pins
# A level fed from bumps (the top) gets its pins here, on its straps of the
# supply layer, so that the abstract carries them where the bumps land. Its
# grid generator leaves only slivers where the straps meet the die's edge,
# and those are taken out. The database itself is not written back.
set strap_pins [expr {[info exists ::env(STRAP_PINS)] && $::env(STRAP_PINS) eq "1"}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    if {!$strap_pins} {
      continue
    }
    foreach old [$net getBTerms] {
      foreach pin [$old getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set term [lindex [$net getBTerms] 0]
  } else {
    set term [odb::dbBTerm_create $net [$net getName]]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  set shapes 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne $supply_layer || [$box isVia]} {
        continue
      }
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr shapes
    }
  }
  puts "handoff: supply pin [$net getName] made from $shapes straps on $::env(SUPPLY_LAYER)"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# Every supply pin of the abstract, on the supply layer alone
set lef [open $::env(LEF)]
set text [read $lef]
close $lef
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "handoff: $::env(LEF) has no pin $net"
  }
  set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
  set rects [regexp -all {RECT } $body]
  if {![string match "*USE $use ;*" $body] || $layers ne [list "LAYER $::env(SUPPLY_LAYER)"] || $rects == 0} {
    error "handoff: pin $net of $::env(LEF) is not a $use pin on $::env(SUPPLY_LAYER) alone ($layers, $rects shapes)"
  }
  puts "handoff: abstract pin $net, $rects shapes on $::env(SUPPLY_LAYER)"
}

# Netlists
# Cells without signal pins (taps, fill, decaps) are physical only. The full
# netlist keeps them with their supply connections.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
puts "handoff: [llength $physical] cell types without signal pins left out of $::env(NETLIST)"

foreach output [list $::env(LEF) $::env(NETLIST) $::env(PHYSICAL_NETLIST)] {
  if {![file exists $output] || [file size $output] == 0} {
    error "handoff: $output was not written"
  }
}
