# ----------------------------------------------------------------------------
# post_floorplan.tcl
# Scan replacement and bus-stage fences
# ----------------------------------------------------------------------------

set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/scan_swap.tcl
source $hook_dir/bus_regions.tcl
