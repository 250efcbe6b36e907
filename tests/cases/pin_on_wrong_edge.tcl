# ----------------------------------------------------------------------------
# pin_on_wrong_edge.tcl
# Moves lane 0's arrival valid pin to the east edge
# ----------------------------------------------------------------------------

# The floorplan check must reject this database, because arrival pins
# belong on the west edge at their SRAM row.
set die [[ord::get_db_block] getDieArea]
set bterm [[ord::get_db_block] findBTerm {arr_valid[0]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set height [expr {double([$box yMin] + [$box yMax]) / 2 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
set width [expr {double([$die xMax]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
place_pin -pin_name {arr_valid[0]} -layer M4 -location [list [expr {$width - 0.096}] $height] -pin_size {0.192 0.024}
