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
# flush with the core's west edge and on whole rows and sites.
set x_start [$core xMin]
set column_x {}
foreach width $column_width {
  lappend column_x $x_start
  set x_start [expr {$x_start + [$macro_master getWidth] + $width}]
  set x_start [expr {[$core xMin] + int(ceil(double($x_start - [$core xMin]) / $site_width)) * $site_width}]
}

dict for {row columns} $slots {
  set y [expr {[$core yMax] - ($row + 1) * $sram_pitch}]
  dict for {column inst} $columns {
    set x [lindex $column_x $column]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation MY -exact
    $inst setPlacementStatus FIRM
  }
}

puts [format "SRAM columns at x %s um, channels %s um" \
  [join [lmap x $column_x { format %.3f [expr {double($x) / $dbu}] }] " "] \
  [join [lmap w $column_width { format %.3f [expr {double($w) / $dbu}] }] " "]]
