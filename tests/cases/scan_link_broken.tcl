# ----------------------------------------------------------------------------
# scan_link_broken.tcl
# Bad input for scan-shift: chain 5 open at position 700
# ----------------------------------------------------------------------------

set names {}
set file [open $::env(SCAN_CHAIN_DIR)/chain_5.txt]
while {[gets $file line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} { lappend names $line }
}
close $file
if {[llength $names] < 700} {
  error "scan_link_broken.tcl: chain 5 has only [llength $names] flip-flops"
}

set wanted [lindex $names 699]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $wanted} {
    [$inst findITerm SI] disconnect
    puts "scan_link_broken.tcl: SI of $wanted left open in chain 5"
    return
  }
}
error "scan_link_broken.tcl: $wanted is not in the database"
