# Port registers beside their pins
# The command port's inputs have about 290 ps from the slice's clock pin,
# too little to cross half the slice, but the placer pulls the command
# register towards the in-list words that it feeds. Each of its flops is
# moved under its own pin after global placement and ahead of the scan
# stitch, so that the chains link them with their new neighbours, and
# legalization then finds the nearest free site.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  # Register names keep the escaped brackets of the netlist
  if {![regexp {^u_ctrl\.command_(addr|data|valid)(?:\\?\[(\d+)\\?\])?\$} $name -> field bit]} {
    continue
  }
  set port "cmd_$field"
  if {$bit ne ""} {
    append port "\[$bit\]"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port registers: no pin $port for $name"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$core yMax] - 4 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 71} {
  error "port registers: $moved command flops found, 71 expected"
}
puts "port registers: $moved command flops moved under their pins"

# BIST fail flags beside their output pins
set fails 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bist\.bist_fail\\?\[(\d)\\?\]\$} [$inst getName] -> bit]} {
    continue
  }
  set bterm [$block findBTerm "bist_fail\[$bit\]"]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$core yMax] - 4 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fails

  # The inverter or buffer between the flop and its pin goes along. Left
  # where the placer had put it, the path ran 135 um down the slice and back
  # (run S8).
  set net [$bterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $inst || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    $driver setLocation $x [expr {$y - $row_height}]
    $driver setPlacementStatus PLACED
    set net [[$driver findITerm A] getNet]
  }
}
if {$fails != 4} {
  error "port registers: $fails BIST fail flops found, 4 expected"
}
puts "port registers: $fails BIST fail flops moved under their pins"
