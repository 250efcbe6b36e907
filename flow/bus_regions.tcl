# ----------------------------------------------------------------------------
# bus_regions.tcl
# Fence the two bus stages in the south band
# ----------------------------------------------------------------------------

# The placer settles both stages between their pins, near one fifth and one
# half of the width. Each stage is fenced around its planned position, one
# third and two thirds of the core width, in the band below the SRAM rows.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_width  [expr {[$core xMax] - $core_left}]

set fence_width  [expr {int(14.0 * $dbu)}]
set fence_height [expr {int(40.0 * $dbu)}]
set fence_bottom [expr {$core_bottom + int(2.0 * $dbu)}]

foreach {stage fraction} {u_bus_stage1 0.3333 u_bus_stage2 0.6667} {
  set centre [expr {$core_left + int($fraction * $core_width)}]
  set left   [expr {$centre - $fence_width / 2}]

  set region [odb::dbRegion_create $block ${stage}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $fence_bottom \
    [expr {$left + $fence_width}] [expr {$fence_bottom + $fence_height}]
  set group [odb::dbGroup_create $region ${stage}_group]

  set members 0
  foreach inst [$block getInsts] {
    if {[string first "${stage}." [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 513} {
    error "bus_regions.tcl: only $members cells found for $stage"
  }
  puts "Bus fence: $stage, $members cells, centre at [format %.3f $fraction] of the width"
}
