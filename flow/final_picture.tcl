# ----------------------------------------------------------------------------
# final_picture.tcl
# Cell, macro and region boxes for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {out class box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $class \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Units by instance name; spare cells first, in their own colour
set classes {
  spare_*          spare
  u_match.*        matcher
  u_request.*      request
  *u_qtable.*      queue
  *u_link.*        queue
  *u_arrival.*     queue
  *u_depart.*      depart
  u_bus_stage*     bus
  u_credit.*       credit
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox] $dbu
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  set class other
  foreach {pattern unit} $classes {
    if {[string match $pattern $name]} {
      set class $unit
      break
    }
  }
  box_line $out $class [$inst getBBox] $dbu
}

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    box_line $out region $box $dbu
  }
}
box_line $out core [$block getCoreArea] $dbu
close $out
