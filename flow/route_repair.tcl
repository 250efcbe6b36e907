# ----------------------------------------------------------------------------
# route_repair.tcl
# Slew, setup and hold repair on the routed database, as a stage of its own
# ----------------------------------------------------------------------------

# Reads the routed and filled database (5_3_fillcell) and its parasitics,
# repairs with the routed wires' delays, places only the new and resized
# cells, unroutes only the nets whose pins changed, routes them again and
# writes 5_route, which the finish stage reads. The round is the sign-off
# ECO round of the tools' notes: incremental global route around the edits,
# locked placement of every unchanged cell, and a detailed route of what
# changed. Extraction runs in a session of its own, because extracting in
# the router's session drops the router's patches from the wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Shift paths are repaired for hold too, as in the earlier stages
if {[catch {unset_case_analysis [get_ports scan_en]}]} {
  puts "Route repair: scan_en has no case analysis in the stage's constraints"
}

set report [open $::env(REPORTS_DIR)/route_repair.rpt w]
proc repair_note {line} {
  puts "Route repair: $line"
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

proc repair_parasitics {database spef} {
  file delete $spef
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    $::env(PROJECT_ROOT)/flow/route_extract.tcl \
    > $::env(LOG_DIR)/[file rootname [file tail $spef]].extract.log 2>@1
  if {![file exists $spef]} {
    error "route_repair.tcl: no parasitics written for $database"
  }
  # ASAP7 has one extraction rule set, so every corner reads one file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst slack and the number of violating endpoints: setup at the slow
# corner, hold at the fast one
proc repair_slack {delay} {
  set scene [dict get {max slow min fast} $delay]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "route_repair.tcl: no $delay path timed" }
  return [format %.1f $worst]
}

proc repair_state {title} {
  set setup [repair_slack max]
  set hold [repair_slack min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  repair_note [format "%-26s setup %7s ps  hold %7s ps  slew pins %4d  capacitance pins %4d" \
    $title $setup $hold $slew $cap]
}

repair_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_fillcell.spef

# The constraints are read again at the flow's grade, so that the port
# budgets refer to the routed tree and a database built at another period
# is timed at this one
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
hold_repair::grade $::env(CORE_PERIOD_PS)

repair_note "input $::env(RESULTS_DIR)/5_3_fillcell.odb"
set flow_period $::env(CORE_PERIOD_PS)
hold_repair::grade $hold_repair::bound_period
repair_state "before, at $hold_repair::bound_period ps"
hold_repair::grade $flow_period
repair_state "routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Snapshot: every cell's master and place, every net's pins
# ----------------------------------------------------------------------------

# The threshold flavours of a cell share one layout (the name differs only
# in its last field), so a swap between them keeps pins and wires.
proc repair_footprint {master_name} {
  return [regsub {_[^_]+$} $master_name {}]
}

proc repair_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [repair_footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [repair_net_pins $net]
}

# The resizer times a net that it has split with the extracted parasitics
# of the whole net from before the split. In F13 the scan link from the QN
# of u_match.g_grant[9].grant_q[10] then ran 10 ps faster than read, and
# missed hold by 8.4 ps once extracted. Every net whose pins changed gets a
# placement estimate instead, before hold repair and before the report.
proc repair_estimate_changed {block nets_before} {
  set count 0
  est::set_parasitics_src placement
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [repair_net_pins $net]} continue
    est::estimate_parasitic_net [sta::find_net $name]
    incr count
  }
  est::set_parasitics_src detailed_routing
  return $count
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The delay cells count as buffers, and the first run of this stage (F10)
# let design repair take HB1xp67 for 31 of its 37 long-wire buffers, up to
# 154 ps each at SS; once routed, setup fell from -18.7 to -95.1 ps. They
# are freed for hold repair alone.
# Clock nets over the tree transition target get larger drivers
source $::env(PROJECT_ROOT)/flow/clock_slew.tcl
set clock_resized [clock_slew::repair $::env(CLOCK_SLEW_TARGET)]
repair_note [format "%-40s %6d" "clock drivers upsized" [llength $clock_resized]]

repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Threshold swaps first, since they keep every wire; the parasitics stay
# the extracted ones, so the step must not estimate them again
source $::env(PROJECT_ROOT)/flow/vt_assign.tcl
set vt_assign::estimate {}
vt_assign::run $::env(ROUTE_REPAIR_SETUP_MARGIN) $::env(VT_SLVT_LIMIT)

repair_timing -verbose -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_pin_swap
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# Hold repair spends setup slack only down to the margin at 800 MHz, and
# keeps its cells off the D inputs of the worst setup endpoints
# (hold_repair.tcl). With no margin in F13 it put 18 delay cells on them,
# a 112 ps HB4xp67 on the worst (u_request.g_row[26].snapshot_row[19]).
repair_note [format "%-40s %6d" "nets estimated before hold repair" \
  [repair_estimate_changed $block $nets_before]]
repair_note [format "%-40s %6d" "hold delay cells on D of the worst $::env(HOLD_RELOCATE_ENDPOINTS)" \
  [hold_repair::count_on_d $::env(HOLD_RELOCATE_ENDPOINTS)]]
set hold_missed [hold_repair::repair $::env(HOLD_RELOCATE_ENDPOINTS) \
  $::env(ROUTE_REPAIR_SETUP_MARGIN) $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose]
repair_note [format "%-40s %6d" "barred endpoints under the hold margin" [llength $hold_missed]]

# ----------------------------------------------------------------------------
# Legalize only the new and resized cells
# ----------------------------------------------------------------------------

set added 0
set resized 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {[repair_footprint $master_before] ne [repair_footprint $master]} {
    incr resized
    continue
  }
  if {$master_before ne $master} { incr swapped }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y
  if {[repair_footprint $master] ne [repair_footprint [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} { incr moved }
}
if {$moved} {
  error "route_repair.tcl: $moved unchanged cells moved in legalization"
}

# ----------------------------------------------------------------------------
# Unroute the nets whose pins changed
# ----------------------------------------------------------------------------

set unrouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    continue
  }
  if {[dict get $nets_before $name] eq [repair_net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr unrouted
}

repair_note [format "%-40s %6d" "cells added" $added]
repair_note [format "%-40s %6d" "cells removed" $removed]
repair_note [format "%-40s %6d" "cells resized" $resized]
repair_note [format "%-40s %6d" "cells swapped to another threshold" $swapped]
repair_note [format "%-40s %6d" "unchanged cells moved" $moved]
repair_note [format "%-40s %6d" "nets added" $new_nets]
repair_note [format "%-40s %6d" "nets unrouted for new pins" $unrouted]

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Fillers go back before the router, as in the detailed-route stage
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Repair without the route
# ----------------------------------------------------------------------------

# With ROUTE_REPAIR_STOP_BEFORE_ROUTE set the stage ends here, without the
# detailed route (40 min and 30 GB at 12 threads in F13) and without
# writing 5_route. The changed nets lose their extracted parasitics for a
# placement estimate, and timing is reported at the flow's period and at
# bound_period.
if {[env_var_exists_and_non_empty ROUTE_REPAIR_STOP_BEFORE_ROUTE]
    && $::env(ROUTE_REPAIR_STOP_BEFORE_ROUTE)} {
  repair_note [format "%-40s %6d" "nets estimated after repair" \
    [repair_estimate_changed $block $nets_before]]
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]
        && [string match HB* [[$inst getMaster] getName]]} {
      incr hold_cells
    }
  }
  repair_note [format "%-40s %6d" "hold delay cells added" $hold_cells]
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
  }
  repair_note [format "%-40s %6d" "unrouted nets without route guides" $unguided]

  proc repair_worst_hold {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes fast] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    repair_note [format "  worst hold %+.1f ps from %s to %s" {*}$worst]
  }
  set flow_period $::env(CORE_PERIOD_PS)
  foreach period [list $flow_period $hold_repair::bound_period $flow_period] {
    hold_repair::grade $period
    repair_state "repaired, at $period ps"
    repair_worst_hold
    set on_d [hold_repair::cells_on_d $::env(HOLD_RELOCATE_ENDPOINTS)]
    set added_on_d {}
    foreach name $on_d {
      if {![dict exists $cells_before $name]} { lappend added_on_d $name }
    }
    repair_note [format "  hold delay cells on D of the worst %d: %d, %d of them added here %s" \
      $::env(HOLD_RELOCATE_ENDPOINTS) [llength $on_d] [llength $added_on_d] $added_on_d]
  }
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Detailed route of what changed
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Wires that end on a pin at a routing-window edge
# ----------------------------------------------------------------------------

# The router cuts wires at the edges of its routing windows, which lie on
# the global-routing cell lines. In a later pass it takes a pin into a
# window when one of the net's wire points inside the window lies on the
# pin, and stops with DRT-1231 when none of the pin's access points is
# inside. A rebuild on a replaced machine (run F11) stopped so twice in the
# third pass of this stage's route: net net10959 reached the SE strip of a
# bus-stage scan flop with an M2 wire cut at x = 41.040 um, a cell line,
# 9 nm before the pin's access point. Every unchanged net with a wire point
# on a cell line and inside a pin shape of its own net, on the same layer,
# is routed again from its guides in the first pass.
proc repair_window_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  set lines_y {}
  foreach y [$grid getGridY] { dict set lines_y $y 1 }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend points [list [[$decoder getLayer] getName] $x $y]
        }
      }
    }
    if {$points eq {}} continue
    set found 0
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set layer_name [$layer getName]
        foreach point $points {
          lassign $point point_layer x y
          if {$point_layer eq $layer_name
              && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {$found} { lappend nets $net }
  }
  return $nets
}

set window_nets [repair_window_nets $block]
foreach net $window_nets {
  repair_note "wire ends on a pin at a cell line: [$net getName]"
  odb::dbWire_destroy [$net getWire]
}
repair_note [format "%-40s %6d" "nets routed again for a pin at a cell line" [llength $window_nets]]

set route_args [concat \
  [list -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_repair.log] \
  $::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

set antenna_rounds 0
while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]
       && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route_repair.tcl: the design has unrouted nets"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing after
# ----------------------------------------------------------------------------

repair_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.spef
repair_state "routed, after repair"
close $report
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
