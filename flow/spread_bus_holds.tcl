# ----------------------------------------------------------------------------
# spread_bus_holds.tcl
# Buffers of the bus inputs spread along their paths
# ----------------------------------------------------------------------------

# Hold repair puts the buffers that it adds to an input next to the driver,
# which for the bus inputs is the port. In the second pass 879 hold buffers
# and 293 port buffers stood in the 10 x 18 um corner by the west bus pins,
# 90% of its area, and detailed routing could not clear the 1,400 markers
# there. Each bus input's chain of single-load buffers, from the port to
# the registers of the first bus stage, is spread evenly along the line
# between the two. The chain includes the HB delay cells, which hold repair
# uses since run F8. Sourced after each hold repair; the caller legalizes.

proc ::spread_bus_holds {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match bus_in_* [$bterm getName]]} continue
    set chain {}
    set net [$bterm getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} break
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $chain]} continue

    # From the pin to the centre of the last buffer's loads
    set box [$bterm getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {!$count} continue
    set end_x [expr {$sum_x / $count}]
    set end_y [expr {$sum_y / $count}]

    set steps [expr {[llength $chain] + 1}]
    set step 0
    foreach inst $chain {
      incr step
      set box [$inst getBBox]
      $inst setLocation \
        [expr {$start_x + ($end_x - $start_x) * $step / $steps - [$box getDX] / 2}] \
        [expr {$start_y + ($end_y - $start_y) * $step / $steps - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Bus input buffers spread along their paths: $moved"
  return $moved
}
