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

# Fence edges fall on the site and row grid so that the legalizer sees
# whole sites inside them.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set fence_width  [expr {int(20.0 * $dbu / $site_width) * $site_width}]
set fence_height [expr {int(44.0 * $dbu / $row_height) * $row_height}]
set fence_bottom [expr {$core_bottom + 8 * $row_height}]

foreach {stage fraction} {u_bus_stage1 0.3333 u_bus_stage2 0.6667} {
  set centre [expr {$core_left + int($fraction * $core_width)}]
  set left   [expr {$core_left + (($centre - $fence_width / 2 - $core_left) / $site_width) * $site_width}]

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
