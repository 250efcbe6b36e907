# ----------------------------------------------------------------------------
# bus_stage1_moved.tcl
# Bad input for bus-stages: stage 1 at the east edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_bus_stage1.out_*} [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  $inst setLocation [expr {[$core xMax] - [$box getDX]}] [$box yMin]
  incr moved
}
puts "bus_stage1_moved.tcl: $moved stage-1 registers moved to the east edge"
