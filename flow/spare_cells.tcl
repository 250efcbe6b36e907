# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters on a regular grid over the standard-cell area
# ----------------------------------------------------------------------------

# Sourced after global placement, ahead of the scan stitching (Design Plan,
# section 11). Every cluster holds the same mix of logic spares, two tie
# cells and one spare scan flip-flop:
#
#   * Logic spares have every input on the cluster's TIELO net and no load
#     on their outputs. They are marked do-not-touch, so that no repair
#     removes, resizes or buffers them.
#   * The spare flip-flop has D on the TIELO net, CLK on clk_core and SE on
#     scan_en. It is left free: the tree builder makes it a sink of the
#     ungated clk_core tree, and the stitching that follows puts it in a
#     clk_core chain like any other flip-flop.
#   * The TIEHI cell gives a later change a logic 1 in metal.
#
# Names start with spare_c<column>_r<row>_, so that scripts and reports can
# pick them out. Cells go on the grid point's rows in a short strip, which
# detailed placement legalizes. A point that falls on a macro, beside it
# or a bus-stage region moves along its row to the nearest free x.
#
# Settings (environment):
#   SPARE_COLUMNS, SPARE_ROWS  grid of clusters over the core
#   SPARE_MIX                  master and count of each logic spare
#   SPARE_TIELO, SPARE_TIEHI   tie cells
#   SPARE_FLOP                 spare scan flip-flop
#   SPARE_CLEARANCE            um kept from macros and bus-stage regions

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)

# Obstructions: macros and the bus-stage regions, with SPARE_CLEARANCE
# on each side
set ::obstructions {}
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}
foreach region [$block getRegions] {
  lappend boxes {*}[$region getBoundaries]
}
foreach box $boxes {
  lappend ::obstructions [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                               [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc spare_blocked {x y width height} {
  foreach box $::obstructions {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set pitch_x [expr {($core_x1 - $core_x0) / $spare_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $spare_rows}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells.tcl: no master $name"
  }
  return $master
}

set mix {}
foreach {name count} $::env(SPARE_MIX) {
  lappend mix [spare_master $name] $count
}
set tielo_master [spare_master $::env(SPARE_TIELO)]
set tiehi_master [spare_master $::env(SPARE_TIEHI)]
set flop_master [spare_master $::env(SPARE_FLOP)]

set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spare_cells.tcl: clk_core or scan_en has no net"
}

# Strip width: the cluster's cells in two rows
set strip 0
foreach {master count} $mix { incr strip [expr {$count * [$master getWidth]}] }
incr strip [expr {[$tielo_master getWidth] + [$tiehi_master getWidth] + [$flop_master getWidth]}]
set strip [expr {$strip / 2 + 4 * [$tielo_master getWidth]}]

set untouched {}
set untouched_nets {}
set clusters 0
set cells 0
set moved 0
set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %9s %9s  %s" cluster x_um y_um note]

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set prefix spare_c${column}_r${row}
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x - $strip / 2)}]
    set y [expr {$core_y0 + (round(($row + 0.5) * $pitch_y / $row_height)) * $row_height}]
    set note ""
    if {[spare_blocked $x $y $strip [expr {2 * $row_height}]]} {
      set best ""
      for {set step 1} {$step < 200} {incr step} {
        foreach sign {-1 1} {
          set candidate [expr {$x + $sign * $step * $dbu / 2}]
          if {$candidate < $core_x0 || $candidate + $strip > $core_x1} continue
          if {![spare_blocked $candidate $y $strip [expr {2 * $row_height}]]} {
            set best $candidate
            break
          }
        }
        if {$best ne ""} break
      }
      if {$best eq ""} {
        error "spare_cells.tcl: no free place in the row of cluster $prefix"
      }
      set note [format "moved %.1f um off an obstruction" [expr {double(abs($best - $x)) / $dbu}]]
      set x $best
      incr moved
    }

    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set place_x $x
    set place_y $y
    set placed {}
    proc spare_place {inst} {
      upvar place_x px place_y py x x y y strip strip row_height rh
      if {$px + [[$inst getMaster] getWidth] > $x + $strip} {
        set px $x
        incr py $rh
      }
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      incr px [[$inst getMaster] getWidth]
    }

    set tielo [odb::dbInst_create $block $tielo_master ${prefix}_tielo]
    [$tielo findITerm L] connect $low
    set tiehi [odb::dbInst_create $block $tiehi_master ${prefix}_tiehi]
    [$tiehi findITerm H] connect $high
    foreach inst [list $tielo $tiehi] {
      spare_place $inst
      lappend untouched $inst
    }

    foreach {master count} $mix {
      set kind [string tolower [lindex [split [$master getName] _] 0]]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        spare_place $inst
        lappend untouched $inst
        incr cells
      }
    }

    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    spare_place $flop
    incr cells 3
    incr clusters
    lappend untouched_nets $low $high

    puts $report [format "%-10s %9.2f %9.2f  %s" $prefix \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $note]
  }
}
close $report

# Supplies first: global_connect skips an instance marked do-not-touch
global_connect
foreach inst $untouched { $inst setDoNotTouch 1 }
foreach net $untouched_nets { $net setDoNotTouch 1 }

puts [format "Spare cells: %d clusters of %d cells on a %d x %d grid, %.1f x %.1f um pitch, %d moved off an obstruction" \
  $clusters [expr {$cells / $clusters}] $spare_columns $spare_rows \
  [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}] $moved]
