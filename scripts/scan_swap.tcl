# Scan flops in place of the plain ones, after the floorplan.
# Each DFFHQNx<n> becomes the SDFHx<n> of its Vt, with the same name, place and
# nets; both have only QN. SE goes to scan_en. Until the chains are stitched
# by location, SI reads the flop's own QN. Flops with an asynchronous reset
# (DFFASRHQN, in the reset synchronizers and the TAP) have no scan twin and
# stay, and so do flops that no clock of SCAN_CLOCKS reaches (the TAP's).

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "scan swap: the design has no net scan_en"
}
set clocks $::env(SCAN_CLOCKS)

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[scan_clock_root [[$inst findITerm CLK] getNet]] ni $clocks} {
    incr excluded
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin SDFHx${size}_ASAP7_75t_$vt for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $excluded excluded, $plain plain flops left"
