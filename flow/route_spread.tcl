# ----------------------------------------------------------------------------
# route_spread.tcl
# Bus input buffers spread again after the global-route repair
# ----------------------------------------------------------------------------

# The repair after global routing adds hold buffers of its own beside the
# west bus pins (about 500 in the second pass). They are spread like those
# of the clock-tree stage, then legalized, and the nets that moved are
# routed again globally, which also updates their guides.
source $::env(PROJECT_ROOT)/flow/spread_bus_holds.tcl
global_route -start_incremental
spread_bus_holds
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_spread.rpt

estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/report_grades.tcl
report_grades global-route
