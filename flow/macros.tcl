# ----------------------------------------------------------------------------
# macros.tcl
# SRAM rows in the west half, pins facing east
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Queue-table banks 2g and 2g+1 (the two halves of lane group g) sit in
# columns 0 and 1 of row g. Link bank g sits in column 2 of row g.
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.g_half\[(\d+)\]\.u_qtable\.} $name -> lane half]} {
    dict set slots $lane $half $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_link\.} $name -> lane]} {
    dict set slots $lane 2 $inst
  } else {
    error "macros.tcl: $name is neither a queue-table nor a link bank"
  }
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# A channel east of each macro holds its controller and the hold buffers on
# its inputs. The controller's logic is estimated from its registers, scaled
# by the ratio of all cells to all registers in the netlist.
set all_area 0.0
set register_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set all_area [expr {$all_area + $area}]
  if {[$master isSequential]} {
    set register_area [expr {$register_area + $area}]
  }
}
set logic_ratio [expr {$all_area / $register_area}]

set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight]}]
set buffers_per_input 5
set channel_density 0.5
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_pitch [expr {int(ceil(double([$macro_master getHeight]) / $row_height)) * $row_height}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set column_width {0 0 0}
dict for {row columns} $slots {
  dict for {column inst} $columns {
    regexp {^(.*\.u_(qtable|link)\.)} [$inst getName] -> prefix
    set controller 0.0
    foreach other [$block getInsts] {
      set master [$other getMaster]
      if {![$master isBlock] && [$master isSequential] && [string first $prefix [$other getName]] == 0} {
        set controller [expr {$controller + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        incr inputs
      }
    }
    set area [expr {$controller * $logic_ratio + $buffers_per_input * $inputs * $hold_area}]
    set width [expr {$area / $channel_density / $sram_pitch + 2 * $halo}]
    set width [expr {int(ceil($width / $site_width)) * $site_width}]
    lset column_width $column [expr {max([lindex $column_width $column], $width)}]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each macro is mirrored about its vertical axis so that its pins face east,
# flush with the core's west edge and on whole sites.
#
# The pins are 24 nm squares on M4 at the macro's edge, 144 nm apart. A wire
# leaves each of them east on M4, so each pin's centre must lie on an M4
# track: off it, the router met thousands of spacing and end-of-line markers
# at every pin column and did not converge. The bottom edge of each macro is
# therefore put where the first pin's centre is on a track and the edge is
# also on a row boundary. Both grids repeat every lcm(row height, M4 pitch),
# so the stack pitch is rounded up to that step and every macro lands alike.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }

set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

set pin_centre {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      lappend pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {[llength $pin_centre] == 0} { error "macros.tcl: no M4 pin on [$macro_master getName]" }
foreach c $pin_centre {
  if {($c - [lindex $pin_centre 0]) % $m4_pitch != 0} {
    error "macros.tcl: the M4 pins of [$macro_master getName] are not all one track pitch apart"
  }
}
set first_pin [lindex $pin_centre 0]

set grid_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set sram_pitch [expr {int(ceil(double([$macro_master getHeight]) / $grid_step)) * $grid_step}]

# Highest y at or below y_want on a row boundary with the pins on track
proc on_track_y {y_want} {
  upvar 1 core core row_height row_height m4_origin m4_origin m4_pitch m4_pitch \
    first_pin first_pin grid_step grid_step
  set y [expr {[$core yMin] + (($y_want - [$core yMin]) / $row_height) * $row_height}]
  for {set i 0} {$i <= $grid_step / $row_height} {incr i} {
    if {($y + $first_pin - $m4_origin) % $m4_pitch == 0} { return $y }
    set y [expr {$y - $row_height}]
  }
  error "macros.tcl: no row boundary puts the M4 pins on track"
}

# Columns start on the common period of the sites and the M5 tracks, where
# each pin column lies between two M5 tracks. The grid is built around the
# macros here, so they must not move later: a link column moved 54 nm west
# after the grid left the sram grid's V4 vias at its pin edge, and 200
# shorts and spacing errors on M4 that the router could not clear.
set m5_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
set column_period [expr {$site_width * $m5_pitch / [gcd $site_width $m5_pitch]}]

set x_start [$core xMin]
set column_x {}
foreach width $column_width {
  lappend column_x $x_start
  set x_start [expr {$x_start + [$macro_master getWidth] + $width}]
  set x_start [expr {[$core xMin] + int(ceil(double($x_start - [$core xMin]) / $site_width)) * $site_width}]
  set x_start [expr {[$core xMin] + (($x_start - [$core xMin]) / $column_period) * $column_period}]
}

set top_y [on_track_y [expr {[$core yMax] - [$macro_master getHeight]}]]
dict for {row columns} $slots {
  set y [expr {$top_y - $row * $sram_pitch}]
  dict for {column inst} $columns {
    set x [lindex $column_x $column]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation MY -exact
    $inst setPlacementStatus FIRM
    # Checked again from the placed instance
    set y_pin [expr {[[$inst getBBox] yMin] + $first_pin}]
    if {($y_pin - $m4_origin) % $m4_pitch != 0} {
      error "macros.tcl: [$inst getName] has its M4 pins off track"
    }
  }
}

puts [format "SRAM columns at x %s um, channels %s um" \
  [join [lmap x $column_x { format %.3f [expr {double($x) / $dbu}] }] " "] \
  [join [lmap w $column_width { format %.3f [expr {double($w) / $dbu}] }] " "]]
