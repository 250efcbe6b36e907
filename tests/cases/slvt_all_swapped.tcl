# ----------------------------------------------------------------------------
# slvt_all_swapped.tcl
# Bad input for slvt-share: every logic cell made SLVT
# ----------------------------------------------------------------------------

# The spare cells are marked do-not-touch, whose master cannot change, and
# keep their threshold.

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "slvt_all_swapped.tcl: $swapped instances moved to SLVT"
