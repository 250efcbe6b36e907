# ----------------------------------------------------------------------------
# density_map.tcl
# Standard-cell area per 10 um bin
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "density_map.tcl: $::env(CHECK_DATABASE) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {10 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# Free area of each bin: the core minus macro footprints
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}

# Cell area is split between the bins that a cell overlaps
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set y0 [expr {[$core yMin] + $row * $bin}]
      set area [expr {double([overlap [$box xMin] [$box xMax] $x0 [expr {$x0 + $bin}]]) * \
                      [overlap [$box yMin] [$box yMax] $y0 [expr {$y0 + $bin}]]}]
      set before [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0.0}]
      dict set used "$column $row" [expr {$before + $area}]
    }
  }
}

set worst 0
set worst_bin ""
set over 0
set limit [expr {[info exists ::env(DENSITY_LIMIT)] ? $::env(DENSITY_LIMIT) : 0.75}]
set lines {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%4d " [expr {$row * 10}]]
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$core xMax])}]
    set y1 [expr {min($y0 + $bin, [$core yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macros {
      set free [expr {$free - double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [overlap [$box yMin] [$box yMax] $y0 $y1]}]
    }
    set cells [expr {[dict exists $used "$column $row"] ? [dict get $used "$column $row"] : 0.0}]
    if {$free < 0.25 * $bin * $bin} {
      append line "   ."
      continue
    }
    set fill [expr {$cells / $free}]
    append line [format " %3d" [expr {round(100 * $fill)}]]
    if {$fill > $worst} {
      set worst $fill
      set worst_bin [format "x %d-%d um, y %d-%d um" [expr {$column * 10}] [expr {$column * 10 + 10}] [expr {$row * 10}] [expr {$row * 10 + 10}]]
    }
    if {$fill > $limit} { incr over }
  }
  lappend lines $line
}
puts "Cell area per 10 um bin of free core area, percent, north at the top"
foreach line $lines { puts $line }
puts [format "Worst bin %.1f%% at %s, %d bins above %.0f%%" [expr {100 * $worst}] $worst_bin $over [expr {100 * $limit}]]
