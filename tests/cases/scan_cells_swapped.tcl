# ----------------------------------------------------------------------------
# scan_cells_swapped.tcl
# Bad input for scan-shift: two neighbours of chain 3 swapped
# ----------------------------------------------------------------------------

# Positions 600 and 601 of chain 3 trade places, so the chain keeps its
# length and its scan output but no longer follows its order file.
set names {}
set file [open $::env(SCAN_CHAIN_DIR)/chain_3.txt]
while {[gets $file line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
}
close $file
if {[llength $names] < 602} {
  error "scan_cells_swapped.tcl: chain 3 has only [llength $names] flip-flops"
}

set wanted [lrange $names 599 601]
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $wanted} { dict set found $name $inst }
}
lassign [lmap name $wanted { dict get $found $name }] first second next

set first_in  [[$first findITerm SI] getNet]
set second_in [[$second findITerm SI] getNet]
set next_in   [[$next findITerm SI] getNet]
foreach {inst net} [list $second $first_in $first $next_in $next $second_in] {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $net
}
puts "scan_cells_swapped.tcl: [lindex $wanted 0] and [lindex $wanted 1] swapped in chain 3"
