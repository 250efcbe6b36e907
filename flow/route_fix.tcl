# ----------------------------------------------------------------------------
# route_fix.tcl
# Last violations of the repaired route, fixed by ECO on the routed database
# ----------------------------------------------------------------------------

# Reads the repair stage's database (5_route) and its extracted parasitics.
# With setup at or above ROUTE_FIX_SETUP_TARGET and no hold, slew or
# capacitance violation it changes nothing.
# Otherwise it repairs only what is violated, with every net's extracted
# parasitics, places only the new cells, unroutes only the nets whose pins
# changed, routes them, writes 5_route again and extracts it again, so a
# second run on its own result changes nothing. Its hold repair keeps the
# setup margin at 800 MHz and puts no delay cell on the D input of a worst
# setup endpoint (hold_repair.tcl).
#
# The repair stage estimates a net that its design repair splits with the
# parasitics of the whole net from before the split. In run F13 a slew
# buffer took loads off the QN net of u_match.g_grant[9].grant_q[10], whose
# scan link to u_request.g_row[24].snapshot_row[7]/SI then ran 10 ps
# faster than the stage had read, and missed hold by 8.4 ps at FF once
# extracted.
#
# The stage also counts the hold delay cells on the D inputs of the worst
# setup endpoints, for the run records. Cells that are already there are
# left in place: taking them out with remove_buffers under the incremental
# global route stopped with GRT-0703 (no routing segment at the removed
# cell's pin).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Shift paths are repaired for hold too, as in the earlier stages
if {[catch {unset_case_analysis [get_ports scan_en]}]} {
  puts "Route fix: scan_en has no case analysis in the stage's constraints"
}

set report [open $::env(REPORTS_DIR)/route_fix.rpt w]
proc repair_note {line} {
  puts "Route fix: $line"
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
    error "route_fix.tcl: no parasitics written for $database"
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
  if {$worst eq ""} { error "route_fix.tcl: no $delay path timed" }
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

set spef $::env(RESULTS_DIR)/5_route.spef
if {![file exists $spef]} {
  error "route_fix.tcl: no parasitics $spef beside 5_route.odb"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Constraints at the flow's grade on the routed tree, as in the repair stage
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl
hold_repair::grade $::env(CORE_PERIOD_PS)

repair_note "input $::env(RESULTS_DIR)/5_route.odb"
repair_state "repaired route, before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

set setup_before [repair_slack max]
set hold_before [repair_slack min]
set slew_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set on_d [hold_repair::count_on_d $::env(HOLD_RELOCATE_ENDPOINTS)]
repair_note [format "%-40s %6d" "hold delay cells on D of the worst $::env(HOLD_RELOCATE_ENDPOINTS)" $on_d]
set setup_target $::env(ROUTE_FIX_SETUP_TARGET)
if {$setup_before >= $setup_target && $hold_before >= 0 && !$slew_before} {
  repair_note "setup at or above $setup_target ps, no other violation: 5_route is kept as it is"
  close $report
  exit 0
}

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

# Every net whose pins changed gets a placement estimate before hold
# repair, since the resizer would time a net that it has split with the
# extracted parasitics of the whole net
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

# Threshold swaps up to the target keep every wire, so they are made
# outside the incremental global route: under it the router took the
# swapped cells' nets as changed and left them without wires (run G1).
# Buffering follows only for a setup miss that they leave.
if {$setup_before < $setup_target} {
  source $::env(PROJECT_ROOT)/flow/vt_assign.tcl
  set vt_assign::estimate {}
  vt_assign::run $setup_target $::env(VT_SLVT_LIMIT)
}

global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The delay cells count as buffers, and the first run of this stage (F10)
# let design repair take HB1xp67 for 31 of its 37 long-wire buffers, up to
# 154 ps each at SS; once routed, setup fell from -18.7 to -95.1 ps. They
# are freed for hold repair alone. Only what is violated is repaired:
# design repair for slew or capacitance, setup repair for a setup miss and
# hold repair for a hold miss, which includes one that a net split by
# design repair brings.
if {$slew_before} {
  repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if {[repair_slack max] < 0} {
  repair_timing -verbose -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_pin_swap
}
repair_note [format "%-40s %6d" "nets estimated before hold repair" \
  [repair_estimate_changed $block $nets_before]]
if {[repair_slack min] < 0} {
  if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  }
  set hold_missed [hold_repair::repair $::env(HOLD_RELOCATE_ENDPOINTS) \
    $::env(ROUTE_REPAIR_SETUP_MARGIN) $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose]
  repair_note [format "%-40s %6d" "barred endpoints under the hold margin" [llength $hold_missed]]
}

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
  error "route_fix.tcl: $moved unchanged cells moved in legalization"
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
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt

# Fillers go back before the router, as in the detailed-route stage
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect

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

# With threshold swaps alone no net lost its wires, and the whole-die
# detailed route (40 min in F13) is left out
if {$unrouted || $new_nets || ![design_is_routed]} {
  set window_nets [repair_window_nets $block]
  foreach net $window_nets {
    repair_note "wire ends on a pin at a cell line: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  repair_note [format "%-40s %6d" "nets routed again for a pin at a cell line" [llength $window_nets]]

  set route_args [concat \
    [list -output_drc $::env(REPORTS_DIR)/5_route_drc_fix.rpt \
          -output_maze $::env(RESULTS_DIR)/maze_fix.log] \
    $::env(DETAILED_ROUTE_ARGS)]
  detailed_route {*}$route_args

  set antenna_rounds 0
  while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]
         && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
} else {
  repair_note "no net to route: threshold swaps only"
}
check_antennas -report_file $::env(REPORTS_DIR)/route_fix_antennas.log
if {![design_is_routed]} {
  error "route_fix.tcl: the design has unrouted nets"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing after
# ----------------------------------------------------------------------------

repair_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.spef
repair_state "fixed route, after"
close $report
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
