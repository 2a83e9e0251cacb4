# A buffer on every port that has none. An input must feed buffers alone and
# an output be driven by one. Output buffers, and those added here, are kept
# from later repairs, which may otherwise turn them into inverters; input
# buffers stay free to be sized. Returns the number added.
proc port_buffers {block clock_ports} {
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  set inset [expr {$unit * 2}]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    if {![llength [$net getITerms]]} {
      continue
    }
    set direction [$bterm getIoType]
    set has_buffer 1
    foreach iterm [$net getITerms] {
      set is_buffer [string match BUF* [[[$iterm getInst] getMaster] getName]]
      if {$direction eq "INPUT" && !$is_buffer} {
        set has_buffer 0
      }
      if {$direction eq "OUTPUT" && [$iterm getIoType] eq "OUTPUT" && !$is_buffer} {
        set has_buffer 0
      }
    }
    if {$has_buffer} {
      if {$direction eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
          }
        }
      }
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    # An input's buffer is never sized again, and may drive a net that
    # crosses the slice (rank_valid, 180 um to the ring counters, cost 54 ps
    # through a BUFx4 in run S15), so inputs get the strong buffer
    set cell [expr {$direction eq "INPUT" ? "BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name port_buffer_$base -net_name port_net_$base]
    set_dont_touch $buffer
    incr buffered
  }
  return $buffered
}

# A net that carries a port's name without the port (a constant that the
# scan stitch took off a scan output but that still feeds a register) gets a
# name of its own, so that a netlist read by names keeps the two apart.
proc rename_port_named_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} {
      continue
    }
    $net rename "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_inner"
    incr renamed
  }
  return $renamed
}
