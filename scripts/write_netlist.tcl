# Verilog netlist of a laid-out level, scan chains included, for the
# equivalence check. Cells without signal pins (taps, fill) are left out.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)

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
puts "netlist: $::env(NETLIST), [llength $physical] cell types without signal pins left out"
