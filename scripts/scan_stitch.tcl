# Scan chains by location, after the first global placement.
# The scan flops are cut into SCAN_PORTS' number of chains of equal length by
# height, and each chain runs from west to east, from scan_in[i] to
# scan_out[i]. Within a chain the register-port flops come first. A lockup
# latch (DLLx1, open while its clock is low) follows the last flop of a clock
# where the chain goes on to the next clock, and, in a partition
# (SCAN_END_LATCH 1), the last flop of the chain, so that the flop that
# takes the bit, in the next partition too, takes it half a cycle later.
# No chain ends on the first stage of a synchronizer.

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
lassign $::env(SCAN_PORTS) first_port last_port
set chains [expr {$last_port - $first_port + 1}]
set clock_order $::env(SCAN_CLOCKS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

# Drops a net that nothing reads any more, with the buffers and tie cell
# that drove it
proc drop_if_unread {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} {
        error "scan stitch: [$net getName] was driven by $master, not by a constant"
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Puts a chain's last bit on a scan output in place of the constant that the
# RTL drives it with
proc drive_output {block port data} {
  set bterm [$block findBTerm $port]
  set constant [$bterm getNet]
  $bterm connect $data
  if {$constant ne "NULL"} {
    drop_if_unread $constant
  }
}

# A place just inside the core next to a port
proc beside_port {block name} {
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set inset [expr {[$block getDbUnitsPerMicron] * 2}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

proc add_latch {block master name clock_net data_net location} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Flops by height, then cut into chains of equal length
set ranked {}
foreach flop [scan_flops $block] {
  lassign [centre $flop] x y
  set clock [scan_clock_root [[$flop findITerm CLK] getNet]]
  lappend ranked [list $y $x $flop $clock]
}
set ranked [lsort -integer -index 0 $ranked]
set total [llength $ranked]
if {$total < $chains} {
  error "scan stitch: $total scan flops for $chains chains"
}

set lengths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set members [lrange $ranked $start [expr {$end - 1}]]
  set start $end

  # West to east, clock by clock in SCAN_CLOCKS' order
  set ordered {}
  foreach clock $clock_order {
    set part [lsearch -all -inline -index 3 -exact $members $clock]
    lappend ordered {*}[lsort -integer -index 1 $part]
  }
  if {[llength $ordered] != [llength $members]} {
    error "scan stitch: chain $chain holds flops of clocks outside SCAN_CLOCKS"
  }
  set last [lindex $ordered end 2]
  if {[string match *stage1* [$last getName]] && [llength $ordered] > 1} {
    set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
  }

  set port [expr {$first_port + $chain}]
  set data [port_net $block "scan_in\[$port\]"]
  set previous_clock [lindex $ordered 0 3]
  set previous_flop ""
  foreach entry $ordered {
    lassign $entry y x flop clock
    if {$clock ne $previous_clock} {
      set data [add_latch $block $latch_master "scan_lockup_${port}_$previous_clock" \
        [[$previous_flop findITerm CLK] getNet] $data [$previous_flop getLocation]]
      set previous_clock $clock
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $data
    set data [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }
  # The end latch opens half a cycle late, so it stands by the scan output
  if {$::env(SCAN_END_LATCH)} {
    set data [add_latch $block $latch_master "scan_lockup_$port" \
      [[$previous_flop findITerm CLK] getNet] $data [beside_port $block "scan_out\[$port\]"]]
  }

  drive_output $block "scan_out\[$port\]" $data
  lappend lengths [llength $ordered]
}
puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
