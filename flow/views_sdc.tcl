# ----------------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode on the built tree
# ----------------------------------------------------------------------------

# The committed constraints count the port budgets from the registers'
# mean clock arrival. Written here, they name the register chosen on the
# final layout, so they read without the project's helper procedures.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
if {$mode eq "func" && $::env(VIEWS_CONTROL_SDC) ne "none"} {
  read_sdc $::env(VIEWS_CONTROL_SDC)
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_$mode.sdc
