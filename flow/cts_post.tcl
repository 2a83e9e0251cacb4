# After the clock tree: each memory's clock pin behind a buffer of its own,
# at the level of the register tree's leaf buffer nearest to it, the
# constraints again now that the tree is
# built (port budgets follow it), scan_en left free so that shift paths get
# hold repair too, then setup and hold repair and legal placement.

set block [ord::get_db_block]

# The clock net that drives a net through buffers and inverters alone
proc buffered_from {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Leaf nets of the tree on one clock root, with no gate between: the
# output nets of tree buffers that drive register clock pins
proc leaf_nets {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      continue
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && [buffered_from $output] eq $root} {
      lappend leaves [list $inst $output]
    }
  }
  return $leaves
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name net_name
  set leaves [leaf_nets $block [buffered_from [$block findNet $net_name]]]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_buffer $buffer
      set best_distance $distance
    }
  }
  # A macro's clock pin hung on a leaf net slowed the edge at that leaf's
  # other sinks to 76 ps at TT (run S4), so the macro gets a leaf buffer of
  # its own, driven from the net that drives the nearest leaf buffer.
  if {$best eq ""} {
    $iterm connect [$block findNet $net_name]
  } else {
    $iterm connect [[$best_buffer findITerm A] getNet]
    insert_buffer -load_pins [get_pins $inst_name/clk] -buffer_cell BUFx8_ASAP7_75t_R \
      -buffer_name ${inst_name}_clock -net_name ${inst_name}_clock
  }
  puts "memory clock pin $inst_name/clk on [[$iterm getNet] getName]"
}

# Tree buffers that drive 16 pins or more, or span more than 25 um, one size
# up. Such a leaf (21 pins, 39 fF behind a BUFx8) gave 63.5 ps of clock-pin
# slew at TT after routing against the tree's own 48 ps at SS (run S3).
set upsized 0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUFx(4|8|12)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set pins 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr pins
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$pins} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
  if {$pins < 16 && $span <= 25} {
    continue
  }
  set bigger [dict get {4 BUFx8 8 BUFx12 12 BUFx16f} $size]_ASAP7_75t_$flavor
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  incr upsized
}
puts "clock tree buffers one size up: $upsized"

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
