# ----------------------------------------------------------------------------
# scan_shift_netlist.tcl
# Netlist of a placed database for scan simulation
# ----------------------------------------------------------------------------

read_db $::env(SCAN_DATABASE)

# Bad inputs are edits of the database in memory
if {[info exists ::env(CHECK_EDIT)]} {
  foreach edit $::env(CHECK_EDIT) {
    source $edit
  }
}

write_verilog $::env(SCAN_NETLIST)
