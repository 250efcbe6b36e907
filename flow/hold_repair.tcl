# ----------------------------------------------------------------------------
# hold_repair.tcl
# Hold repair bounded at 800 MHz, off critical D inputs
# ----------------------------------------------------------------------------

# The hold repair of the repair and route-fix stages. The D nets of the
# HOLD_RELOCATE_ENDPOINTS worst setup endpoints at the slow corner, and of
# every endpoint that a delay cell could bring among them, are set
# dont_touch first, so the resizer puts its cell on an earlier net of the
# hold path, where the long path has not yet joined. Hold does not depend
# on the period, so the repair may spend the setup slack of the 850 MHz
# grade but keeps its margin at 800 MHz: the constraints are read at
# bound_period for the repair and at the flow's period again after it. A
# negative setup margin at 1176 ps would not do, because port and scan paths
# gain only 34 to 48 ps from the longer period, not 74. No cell is taken
# out, because remove_buffers under the incremental global route of F13's
# repaired database stopped with GRT-0703 (no routing segment at the
# removed cell's pin).

source $::env(PROJECT_ROOT)/flow/hold_relocate.tcl

namespace eval hold_repair {
  variable bound_period 1250
  variable reach 150
}

# Worst hold path to a pin at the fast corner, over every path group
proc hold_repair::worst_hold {pin} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to $pin -scenes fast] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# The worst setup endpoints at the slow corner, as {slack path} pairs
proc hold_repair::worst_endpoints {endpoints} {
  set all {}
  foreach path [find_timing_paths -path_delay max -scenes slow \
                  -group_path_count [expr {4 * $endpoints}] -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    lappend all [list [get_property $path slack] $path]
  }
  return [lrange [lsort -real -index 0 $all] 0 [expr {$endpoints - 1}]]
}

# Names of the hold delay cells on D among the worst setup endpoints
proc hold_repair::cells_on_d {endpoints} {
  set found {}
  foreach entry [worst_endpoints $endpoints] {
    set cell [hold_relocate::delay_cell_on [get_property [lindex $entry 1] endpoint]]
    if {$cell ne ""} { lappend found [get_full_name $cell] }
  }
  return $found
}

proc hold_repair::count_on_d {endpoints} {
  return [llength [cells_on_d $endpoints]]
}

# Constraints of one speed grade on the built tree
proc hold_repair::grade {period} {
  set ::env(CORE_PERIOD_PS) $period
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

# Hold repair within the setup margin at bound_period, with the endpoint
# nets barred that a delay cell could bring among the worst setup
# endpoints. Returns the barred endpoints still under the hold margin at
# the fast corner.
proc hold_repair::repair {endpoints setup_margin hold_margin args} {
  variable bound_period
  variable reach
  set flow_period $::env(CORE_PERIOD_PS)

  # Every endpoint within reach of the last of the worst is barred, since
  # a cell on its D net would bring it among them. reach is the slowest
  # delay cell with room to spare (HB4xp67 took 111.4 ps at SS on F13's
  # worst endpoint).
  set worst [worst_endpoints $endpoints]
  set limit [expr {[lindex $worst end 0] + $reach}]
  set barred {}
  set nets {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {$path eq "NULL"} continue
    set pin [get_property $path endpoint]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isDoNotTouch]} continue
    lappend barred $pin
    lappend nets $net
  }
  set nets [lsort -unique $nets]
  if {[llength $nets]} { set_dont_touch $nets }
  puts [format "Hold repair: %d endpoint nets barred, setup slack under %.1f ps" \
    [llength $nets] $limit]

  if {$flow_period != $bound_period} { grade $bound_period }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$args

  set missed {}
  foreach pin $barred {
    set path [worst_hold $pin]
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
      lappend missed [get_full_name $pin]
      puts [format "  %-56s hold %+7.1f ps, not repaired on D" [get_full_name $pin] \
        [get_property $path slack]]
    }
  }
  if {$flow_period != $bound_period} { grade $flow_period }
  if {[llength $nets]} { unset_dont_touch $nets }
  puts "Hold repair: [llength $missed] barred endpoints under the hold margin"
  return $missed
}
