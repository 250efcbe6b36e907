# ----------------------------------------------------------------------------
# route_repair.tcl
# Slew, setup and hold repair on the routed database, then an incremental
# detailed route of the nets that changed
# ----------------------------------------------------------------------------

# Reads 5_3_fillcell.odb and writes 5_4_route_repair.odb and .sdc. Timing is
# judged on parasitics extracted from the routed wires. Cells that the
# repair leaves alone stay where they are, and only nets whose pins changed
# or moved lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Shift paths are repaired for hold as well, as in the earlier stages
if {[catch {unset_case_analysis [get_ports scan_en]}]} {
  puts "scan_en has no case analysis in the stage's constraints"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  # ASAP7 has one rule set, so both corners read one file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}

extract_routed 5_4_route_repair_before
report_state "routed, before repair"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Master and location of every cell, and the pins of every net
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
# The resizer's edits reach the global router through its callbacks, which
# need the router started (a threshold swap without it stopped the run)
global_route -start_incremental

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Design rules first, then setup and hold. Setup repair tries threshold
# swaps early in its sequence; they keep each cell's layout and wires.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
  -skip_pin_swap
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) \
  -allow_setup_violations

# ----------------------------------------------------------------------------
# Legalize only what changed
# ----------------------------------------------------------------------------

# The threshold flavours of a cell share one layout (the name differs only
# in its last field), so a swap between them leaves the cell and its wires
# in place.
proc footprint {master_name} {
  return [regsub {_[^_]+$} $master_name {}]
}

set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend changed $inst
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {$master_before ne $master && [footprint $master_before] ne [footprint $master]} {
    lappend changed $inst
    continue
  }
  if {$master_before ne $master} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "Cells swapped to another threshold in place: $swapped"
puts "Cells added or resized by the repair: [llength $changed]"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]
      && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every cell that is not new or resized must stand where it stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y orient
  if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
}
if {$moved} {
  error "route_repair.tcl: $moved unchanged cells moved in legalization"
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net loses its wires where its pins changed, or where one of its cells
# was added, resized or moved.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "Nets routed again: $rerouted"

# The database keeps the guides of the first global route for every net,
# and the detailed router works on every net that has guides: a first try
# of this stage that left them all in place counted two million violations
# in the router's first iteration. Global routing is run again to give
# the changed nets guides, and every other net keeps its wires and loses
# its guides.
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_incremental.rpt
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  $net clearGuides
  incr kept
}
puts "Nets that keep their wires: $kept"
set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getGuides]]} {
    puts "No guide for [$net getName]"
    incr unguided
  }
}
if {$unguided} {
  error "route_repair.tcl: $unguided changed nets have no global route"
}

# Fillers go back before the router, as in the main detailed route
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Incremental detailed route
# ----------------------------------------------------------------------------

# The routing layers are those that the floorplan set in the database
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
if {![design_is_routed]} {
  error "route_repair.tcl: nets are left unrouted"
}

extract_routed 5_4_route_repair_after
report_state "routed, after repair"

orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_route_repair.sdc
