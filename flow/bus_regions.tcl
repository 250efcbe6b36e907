# ----------------------------------------------------------------------------
# bus_regions.tcl
# Bus stage regions sized to their registers
# ----------------------------------------------------------------------------

# Left alone, the placer settles both stages between their pins, near one
# fifth and one half of the width. Each stage gets an exclusive region at
# its planned place, one third and two thirds of the core width, as tall as
# the bus pin band and just wide enough for its cells at the planned local
# density, so that the rest of the band stays open to other cells.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set core_left  [$core xMin]
set core_width [expr {[$core xMax] - $core_left}]

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Bus pin band
set band_bottom ""
set band_top ""
foreach bterm [$block getBTerms] {
  if {![string match bus_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  if {[$box yMin] == 0 && [$box yMax] == 0} {
    error "bus_regions.tcl: [$bterm getName] is not placed"
  }
  if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
  if {$band_top eq "" || [$box yMax] > $band_top} { set band_top [$box yMax] }
}
if {$band_bottom eq ""} {
  error "bus_regions.tcl: no bus pins"
}

# Region rows cover the band, snapped to the row grid
set core_bottom [$core yMin]
set region_bottom [expr {$core_bottom + (max($band_bottom - $core_bottom, 0) / $row_height) * $row_height}]
set region_rows [expr {int(ceil(double($band_top - $region_bottom) / $row_height))}]
set region_top [expr {$region_bottom + $region_rows * $row_height}]

set density $::env(BUS_STAGE_DENSITY)

foreach {stage fraction} {u_bus_stage1 0.3333 u_bus_stage2 0.6667} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string first "${stage}." [$inst getName]] == 0} {
      lappend members $inst
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  if {[llength $members] < 513} {
    error "bus_regions.tcl: only [llength $members] cells found for $stage"
  }

  # Width in whole sites for the cells at the planned density
  set sites [expr {int(ceil($area / ($density * ($region_top - $region_bottom) * $site_width)))}]
  set width [expr {$sites * $site_width}]
  set centre [expr {$core_left + int($fraction * $core_width)}]
  set left [expr {$core_left + (($centre - $width / 2 - $core_left) / $site_width) * $site_width}]

  set region [odb::dbRegion_create $block ${stage}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $region_bottom [expr {$left + $width}] $region_top
  set group [odb::dbGroup_create $region ${stage}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Bus region: %s, %d cells, %.1f um2, %.2f x %.2f um at x %.2f um, density %.2f" \
    $stage [llength $members] [expr {double($area) / $dbu / $dbu}] \
    [expr {double($width) / $dbu}] [expr {double($region_top - $region_bottom) / $dbu}] \
    [expr {double($left) / $dbu}] [expr {double($area) / ($width * ($region_top - $region_bottom))}]]
}
