# ECO round on the routed database: extracted timing at both corners,
# incremental repair of design rules, setup and hold, legal places for new
# and resized cells alone, and routing of the nets whose pins changed or
# moved. With nothing to mend, the routing stays as it is. The Makefile runs
# two rounds, each in a session of its own.

# A scan-hold round (ECO_SCAN_ONLY) loads the fast corner alone, as sign-off
# judges hold: with both corners loaded the port budgets' reference
# register read 8 ps later at FF, and a scan input into u_slice0 that the
# round read as met missed hold at sign-off (run F1).
set scan_only [info exists ::env(ECO_SCAN_ONLY)]
set corners [expr {$scan_only ? {fast} : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB)
source $::env(WIRE_VALUES)
set block [ord::get_db_block]

# The flow's own cells alone. Without this the repair took the platform's
# barred hold cells, and one as a command input's port buffer cost 62 ps of
# setup time at its register (run S6).
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

proc report_state {label} {
  puts "$label: setup [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# Extracted parasitics, the same at both corners
proc extract {reports} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/routed.spef
  foreach corner $::corners {
    read_spef -corner $corner $reports/routed.spef
  }
}

# Each net's pins with their cells, places and orientations
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The constraints after the parasitics, since the port budgets count from
# the mean clock arrival that they compute when read
extract $reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_state "routed"
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_before.txt

# Fill cells out, remembering their kinds
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}

# Fill out, and each net's pins and each cell's master before a change
proc begin_changes {block} {
  remove_fillers
  set ::before [net_signatures $block]
  set ::masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# New and resized cells find places and the rest stay. The nets whose pins
# changed or moved are routed again, and fill goes back.
proc finish_changes {block reports} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters_before $name]
        && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [net_signatures $block]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $::before $name] && [dict get $::before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $::masters_before]}] cells added, $changed nets to route again"
  global_route -end_incremental
  if {$changed} {
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }

  filler_placement $::fill_masters
  check_placement
  global_connect
}

begin_changes $block

# Repairs
if {!$scan_only} {
  if {[info exists ::env(SLICE_CLOCK_MEAN)]} {
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] slice_clock.tcl]
    puts "eco: [align_slice_clocks $::env(SLICE_CLOCK_MEAN)] slice clock delay buffers"
  }
  repair_design -verbose
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Setup in the other fast modes, whose constraints add case analysis to the
  # functional ones. Their repair can slow the logic that the case analysis
  # leaves untimed: after a BIST-mode repair with the round's margin, the
  # scheduler's near_end register read +12.5 ps in that mode and -51.7 ps in
  # the functional one (run S17). So a mode is repaired to zero slack alone,
  # its case analysis is taken off again, and the functional setup is
  # repaired once more at the end. With the hold repair last instead, its
  # buffers left setup at -18.4 ps (run S19).
  set ::clock_tree_built 1
  foreach mode_sdc $::env(MODE_SDCS) {
    source $mode_sdc
    set_propagated_clock [all_clocks]
    report_state "[file rootname [file tail $mode_sdc]] mode"
    repair_timing -setup -setup_margin 0 -verbose
    set mode_file [open $mode_sdc]
    foreach line [split [read $mode_file] \n] {
      if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
        eval unset_case_analysis $objects
      }
    }
    close $mode_file
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_state "functional mode"
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# Hold on the scan inputs (the top's last round, ECO_SCAN_ONLY). The
# functional constraints make the slices' scan pins a false path, so the
# rounds above never see them; the shift mode's constraints, which this
# round reads in their place (SDC), do. A repair in
# that mode, blind to functional setup, cost the slice 14 ps and the top 27
# ps of it (runs S12 and T7), so only the nets from the scan input ports to
# the slices' scan pins get delay buffers here, one at a time, until each
# meets hold by SCAN_HOLD_MARGIN at FF. A scan input into u_slice0 missed
# hold by 8.4 ps at sign-off without this (run F1).
if {$scan_only} {
  report_state "shift mode"
  set margin $::env(SCAN_HOLD_MARGIN)
  set added 0
  foreach pin [get_pins -quiet -filter "direction == input" u_slice*/scan_in*] {
    set name [get_full_name $pin]
    for {set step 0} {$step < 6} {incr step} {
      set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
      puts [format "eco: %s hold %.1f ps" $name $slack]
      if {$slack >= $margin} {
        break
      }
      set label [string map {/ _ [ _ ] _} $name]_hold_$step
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $label -net_name $label
      incr added
    }
  }
  puts "eco: $added delay buffers on the scan inputs into the slices"
  report_state "shift mode, scan inputs mended"
}

# A buffer on any port that has lost its own
source [file join [file dirname [info script]] port_buffers.tcl]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
puts "eco: [port_buffers $block $clock_ports] port buffers added"

# The database before the extraction, which drops the router's patches
finish_changes $block $reports
write_db $::env(OUT)
extract $reports
report_state "after the ECO"

# Setup on the new routes. The repair judged the nets that it touched by
# estimated wires, and their routes can come out slower: a slew buffer on
# the top's done_tag_q[17] fan-out read 33 ps slower once routed, and the
# top missed by 18.3 ps after its third round (run F7). So while setup
# misses, up to ECO_SETUP_PASSES passes repair setup alone on the extracted
# wires and route the nets that changed.
if {!$scan_only} {
  for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES) && [sta::worst_slack -max] < 0} {incr pass} {
    begin_changes $block
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    finish_changes $block $reports
    write_db $::env(OUT)
    extract $reports
    report_state "setup pass $pass"
  }
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup_after.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_after.txt
