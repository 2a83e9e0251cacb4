# Slices on time with the top's registers
# The tree builder balances a slice's clock pin by the view's longest
# internal clock path, and after extraction the slices' registers came out
# on average about 70 ps ahead of the top's (run T2), which the rank inputs
# can't afford. Delay buffers in front of each slice's clock gate close the
# gap between the slice's mean register arrival and the top's at the slow
# corner. One BUFx4 there adds about 35 ps.

# The sign-off command's port-budget helper, which the constraints read too
source /opt/signoff/sdc.tcl

proc clock_arrival_at {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "slice clock: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc align_slice_clocks {mean_path} {
  set mean_file [open $mean_path]
  set slice_mean [string trim [read $mean_file]]
  close $mean_file
  set top_mean [mean_clock_arrival clk slow]
  set step_delay 35.0
  set added 0
  foreach slice [lsort [lmap cell [get_cells -filter "ref_name == cse_slice" *] {get_full_name $cell}]] {
    set rank [string range $slice end end]
    set gate_clock [get_pins g_slice*$rank*.u_gate.u_icg/CLK]
    if {[llength $gate_clock] != 1} {
      error "slice clock: no single clock gate in front of $slice"
    }
    set gap [expr {$top_mean - [clock_arrival_at $slice/clk] - $slice_mean}]
    set count [expr {min(4, max(0, round($gap / $step_delay)))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins $gate_clock -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${slice}_clock_delay_$step -net_name ${slice}_clock_delay_$step
    }
    puts "slice clock: $slice registers [format %.1f $gap] ps ahead of the top's mean of [format %.1f $top_mean] ps, $count delay buffers"
    incr added $count
  }
  return $added
}
