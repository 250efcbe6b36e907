# ----------------------------------------------------------------------------
# bus_pins_adjacent.tcl
# Moves one bus pin onto the track beside its neighbour
# ----------------------------------------------------------------------------

# The floorplan check must reject this database, because bus pins stand
# on every second M4 and M6 track.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set moved [$block findBTerm {bus_in_data[0]}]
set box [lindex [[lindex [$moved getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {([$box yMin] + [$box yMax]) / 2}]

# Nearest bus pin above it on the same layer
set neighbour ""
foreach bterm [$block getBTerms] {
  if {![string match bus_in* [$bterm getName]] || $bterm eq $moved} continue
  set other [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$other getTechLayer] ne $layer} continue
  set other_height [expr {([$other yMin] + [$other yMax]) / 2}]
  if {$other_height > $height && ($neighbour eq "" || $other_height < $neighbour)} {
    set neighbour $other_height
  }
}
set target [expr {double($neighbour - [$layer getPitch]) / $dbu}]
place_pin -pin_name {bus_in_data[0]} -layer [$layer getName] -location [list 0.096 $target] \
  -pin_size [list 0.192 [expr {double([$layer getWidth]) / $dbu}]]
