# ----------------------------------------------------------------------------
# cts_prepare.tcl
# SRAM clock pins and scan enable before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts every macro clock pin on a macro tree of its own,
# which arrives well before the registers. The pins are taken off their
# nets here and given their own drivers once the register tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_prepare.tcl: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [llength $::sram_clock_pins]"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Held constant through placement, scan enable was skipped by port
# buffering and repair, so it still drives every flip-flop directly. The
# port buffer is added in the database, because insert_buffer leaves a net
# that a port drives unchanged. The tree is built here, ahead of the first
# resizer command of the session, since later edits made in the database
# stay hidden from the resizer's driver list.
unset_case_analysis [get_ports scan_en]

set scan_port [$block findBTerm scan_en]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] scan_en_buffer]
set scan_loads [odb::dbNet_create $block scan_en_net]
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_loads
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_loads
set scan_box [$scan_port getBBox]
$scan_buffer setLocation [$scan_box xMin] [expr {[$scan_box yMax] + $dbu}]
$scan_buffer setPlacementStatus PLACED
global_connect

estimate_parasitics -placement
repair_design_helper
