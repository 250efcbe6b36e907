# ----------------------------------------------------------------------------
# views.tcl
# Timing model and abstract of the routed block
# ----------------------------------------------------------------------------

# One corner is loaded in each session. With two loaded, the fast model
# takes the slow corner's clock-to-output and hides hold at the top level.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

# The model is written from the functional constraints without their
# driving cells, because write_timing_model would add the port driver's
# delay to every arc.
set source [open $::env(PROJECT_ROOT)/constraints/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $::env(OBJECTS_DIR)/views_model_$corner.sdc
set target [open $model_sdc w]
puts $target $text
close $target

# The constraints take the grade from grade.tcl beside them
file copy -force $::env(PROJECT_ROOT)/constraints/grade.tcl $::env(OBJECTS_DIR)/grade.tcl

set ::clock_tree_built 1
read_sdc $model_sdc
if {$::env(VIEWS_CONTROL_SDC) ne "none"} {
  read_sdc $::env(VIEWS_CONTROL_SDC)
}
set_propagated_clock [all_clocks]
read_spef $spef

# The model carries the clock insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set name $::env(VIEWS_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
