# ----------------------------------------------------------------------------
# pins.tcl
# Pin placement by edge and interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Track centres of a layer across the die, in DBU
proc track_centres {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# One pin on a track, on the die edge
proc put_pin {port layer_name edge position} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.192
  set die [$block getDieArea]
  set at [expr {double($position) / $dbu}]
  switch $edge {
    west  { set location [list [expr {$length / 2}] $at]; set size [list $length $width] }
    east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $at]; set size [list $length $width] }
    south { set location [list $at [expr {$length / 2}]]; set size [list $width $length] }
    north { set location [list $at [expr {double([$die yMax]) / $dbu - $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
}

# Ports of a bus in bit order, or a single port
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list $bit $name]
    }
  }
  if {![llength $names]} {
    error "pins.tcl: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}

# Ports on every step-th track of a layer, centred on a position
proc place_group {names layer_name edge centre step} {
  set tracks [track_centres $layer_name]
  set count [llength $names]
  set nearest 0
  foreach track $tracks {
    if {$track >= $centre} break
    incr nearest
  }
  set first [expr {$nearest - ($count - 1) * $step / 2}]
  set used {}
  foreach name $names {
    set position [lindex $tracks $first]
    put_pin $name $layer_name $edge $position
    lappend used $position
    incr first $step
  }
  return $used
}

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Rows of SRAMs are stacked from the north edge of the core down, each one
# macro height rounded up to whole standard cell rows.
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_pitch [expr {int(ceil(double([$macro_master getHeight]) / $row_height)) * $row_height}]
set sram_row_centre {}
for {set g 0} {$g < 4} {incr g} {
  lappend sram_row_centre [expr {[$core yMax] - $g * $sram_pitch - $sram_pitch / 2}]
}

set signal_step 4

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Arrival lane and credits of each lane group at its SRAM row
for {set g 0} {$g < 4} {incr g} {
  set lane [list arr_valid\[$g\]]
  for {set bit [expr {38 * $g + 37}]} {$bit >= 38 * $g} {incr bit -1} {
    lappend lane arr_desc\[$bit\]
  }
  for {set bit [expr {8 * $g + 7}]} {$bit >= 8 * $g} {incr bit -1} {
    lappend lane cr_credit\[$bit\]
  }
  place_group [lreverse $lane] M4 west [lindex $sram_row_centre $g] $signal_step
}

# ----------------------------------------------------------------------------
# Bus band
# ----------------------------------------------------------------------------

# The 513 bus pins of each edge take every second track of M4 and M6 in
# the south band, merged by height so that neighbouring bits stay together.
# On every track the band was 14 um tall and the bus took all of its M4 and
# M6 tracks, leaving none to the cells beneath.
set bus_step 2
proc place_bus {names edge start step} {
  set tracks {}
  foreach layer_name {M4 M6} {
    set index 0
    foreach position [track_centres $layer_name] {
      if {$position > $start} {
        if {$index % $step == 0} {
          lappend tracks [list $position $layer_name]
        }
        incr index
      }
    }
  }
  set tracks [lsort -integer -index 0 $tracks]
  if {[llength $tracks] < [llength $names]} {
    error "pins.tcl: [llength $tracks] bus tracks for [llength $names] pins"
  }
  set index 0
  set top 0
  foreach name $names {
    lassign [lindex $tracks $index] position layer_name
    put_pin $name $layer_name $edge $position
    set top $position
    incr index
  }
  return $top
}

set bus_start [expr {[$core yMin] + $row_height}]
set bus_top [place_bus [concat bus_in_valid [port_names bus_in_data*]] west $bus_start $bus_step]
place_bus [concat bus_out_valid [port_names bus_out_data*]] east $bus_start $bus_step
puts [format "Bus pins: every %d tracks of M4 and M6, %.2f um to %.2f um" $bus_step \
  [expr {double($bus_start) / $dbu}] [expr {double($bus_top) / $dbu}]]

# Slot start and ready between the bus band and the lowest SRAM row
set sram_bottom [expr {[$core yMax] - 4 * $sram_pitch}]
place_group {cr_slot_start cr_ready} M4 west [expr {($bus_top + $sram_bottom) / 2}] $signal_step

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

# Departure lanes at their SRAM rows
set taken {}
for {set g 0} {$g < 4} {incr g} {
  set lane [list dep_valid\[$g\]]
  for {set bit [expr {38 * $g + 37}]} {$bit >= 38 * $g} {incr bit -1} {
    lappend lane dep_desc\[$bit\]
  }
  set taken [concat $taken [place_group [lreverse $lane] M4 east [lindex $sram_row_centre $g] $signal_step]]
}

# Crossbar configuration and status, grouped by output, spread over the
# free tracks above the bus band
set crossbar {xb_slot_skip xb_cfg_valid}
for {set j 0} {$j < 32} {incr j} {
  lappend crossbar xb_egress_ready\[$j\] xb_cfg_en\[$j\]
  for {set bit [expr {5 * $j}]} {$bit < 5 * $j + 5} {incr bit} {
    lappend crossbar xb_cfg_sel\[$bit\]
  }
}
set clearance [expr {$signal_step * 48}]
set free {}
set index 0
foreach position [track_centres M4] {
  incr index
  if {$index % $signal_step || $position < $bus_top + $clearance || $position > [$core yMax]} continue
  set near 0
  foreach used $taken {
    if {abs($position - $used) < $clearance} { set near 1; break }
  }
  if {!$near} { lappend free $position }
}
set count [llength $crossbar]
if {[llength $free] < $count} {
  error "pins.tcl: [llength $free] free east tracks for $count crossbar pins"
}
for {set k 0} {$k < $count} {incr k} {
  set slot [expr {int(($k + 0.5) * [llength $free] / $count)}]
  put_pin [lindex $crossbar $k] M4 east [lindex $free $slot]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Control port in the east half, clock and reset first
set control [concat clk_ctl rst_ctl_n ctl_req ctl_we [port_names ctl_addr*] [port_names ctl_wdata*] \
  ctl_ack [port_names ctl_rdata*]]
place_group $control M5 north [expr {([$core xMin] + 3 * [$core xMax]) / 4}] $signal_step

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Clock in the middle, reset and scan on either side
set south [concat [port_names scan_in*] scan_en rst_core_n clk_core [port_names scan_out*]]
place_group $south M5 south [expr {([$core xMin] + [$core xMax]) / 2}] $signal_step
