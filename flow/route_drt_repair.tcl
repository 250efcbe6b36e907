# ----------------------------------------------------------------------------
# route_drt_repair.tcl
# Slew, setup and hold repair on the routed wires, in the detailed router's
# own session, then a second detailed route of what changed
# ----------------------------------------------------------------------------

# The detailed-route stage's closing hook (POST_DETAIL_ROUTE_TCL). The
# router keeps its own copy of the design between calls in one session and
# takes the resizer's edits from the database's callbacks, so its second
# call routes only the nets that the repair changed, as the stage's own
# antenna loop does. A fresh session reading every net again did not work
# on this block (record Second pass, section 6). The router must have saved
# the guides of its routes (-save_guide_updates), or the global router's
# incremental update stops with a segmentation fault.
#
# The route as the router first left it is written to 5_2_route_drt.odb
# ahead of any change. Unless ROUTE_REPAIR_IN_SESSION is 1 the hook stops
# there.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
if {![env_var_exists_and_non_empty ROUTE_REPAIR_IN_SESSION] || !$::env(ROUTE_REPAIR_IN_SESSION)} {
  puts "Route repair: off (ROUTE_REPAIR_IN_SESSION)"
  return
}

set block [ord::get_db_block]

# Shift paths are repaired for hold too, as in the earlier stages
if {[catch {unset_case_analysis [get_ports scan_en]}]} {
  puts "Route repair: scan_en has no case analysis in the stage's constraints"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the wires that it
# reads, and the stage writes its database after this hook. The routed
# database is therefore extracted in a session of its own, and this session
# only reads the SPEF.
proc route_repair_extract {name} {
  set database $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  file delete $spef
  orfs_write_db $database
  set ::env(EXTRACT_DATABASE) $database
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(PROJECT_ROOT)/flow/route_extract.tcl \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  if {![file exists $spef]} {
    error "route_drt_repair.tcl: no parasitics written for $name"
  }
  # ASAP7 has one rule set, so every corner reads one file
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc route_repair_report {title} {
  puts "== Route repair: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

route_repair_extract 5_2_route_drt
route_repair_report "routed, before repair"

# ----------------------------------------------------------------------------
# Snapshot: master and location of every cell
# ----------------------------------------------------------------------------

set route_repair_before {}
foreach inst [$block getInsts] {
  dict set route_repair_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Fillers came in ahead of the first route (route_fill.tcl); the repair's
# cells need their room, and they go back before the second route.
remove_fillers
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

repair_design -verbose -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
repair_timing -verbose -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
  -skip_pin_swap
repair_timing -verbose -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
  -allow_setup_violations

# ----------------------------------------------------------------------------
# Legalize only the new and resized cells
# ----------------------------------------------------------------------------

# The threshold flavours of a cell share one layout (its name differs only
# in the last field), so a swap between them keeps the cell's place.
proc route_repair_footprint {master_name} {
  return [regsub {_[^_]+$} $master_name {}]
}

set changed 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $route_repair_before $name]} {
    incr changed
    continue
  }
  set master_before [lindex [dict get $route_repair_before $name] 0]
  if {[route_repair_footprint $master_before] ne [route_repair_footprint $master]} {
    incr changed
    continue
  }
  if {$master_before ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Route repair: cells swapped to another threshold in place: $swapped"
puts "Route repair: cells added or resized: $changed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $route_repair_before $name]} continue
  lassign [dict get $route_repair_before $name] master x y
  if {[route_repair_footprint $master] ne \
        [route_repair_footprint [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
}
if {$moved} {
  error "route_drt_repair.tcl: $moved unchanged cells moved in legalization"
}

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Second detailed route, of what changed
# ----------------------------------------------------------------------------

detailed_route {*}$::all_args
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [repair_antennas]} {
  detailed_route {*}$::all_args
}

route_repair_extract 5_2_route_repaired
route_repair_report "routed, after repair"
