# ----------------------------------------------------------------------------
# eco_route.tcl
# Patched enable cones on the routed base database
# ----------------------------------------------------------------------------

# Run as the flow variant eco. The base revision's results sit beside this
# variant's, and ECO_START names the database there (6_final when the base
# is routed). Every cell of the base keeps its master and place, so only
# the copied cones are placed and only the nets that they touch lose their
# wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/$::env(ECO_START).odb ../base/$::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/eco_route.rpt w]
proc eco_report {line} {
  puts "ECO: $line"
  puts $::report $line
}
eco_report "start  $::env(RESULTS_DIR)/../base/$::env(ECO_START).odb"

# ----------------------------------------------------------------------------
# Cones from the patched netlist
# ----------------------------------------------------------------------------

set cells {}
set nets {}
set pins {}
set loads {}
set input [open $::env(RESULTS_DIR)/eco_cones.txt]
foreach line [split [read $input] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split [regsub -all { +} [string trim $line] { }] { }]
  switch [lindex $fields 0] {
    cell    { lappend cells [lrange $fields 1 end] }
    net     { lappend nets  [lrange $fields 1 end] }
    pin     { lappend pins  [lrange $fields 1 end] }
    load    { lappend loads [lrange $fields 1 end] }
    default { error "eco_route.tcl: unknown line in eco_cones.txt: $line" }
  }
}
close $input
if {![llength $loads]} {
  error "eco_route.tcl: eco_cones.txt names no changed pin"
}

set load_pins {}
foreach load $loads {
  lassign $load inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco_route.tcl: the base has no pin $inst_name/$pin"
  }
  lappend load_pins $inst_name/$pin
}

# ----------------------------------------------------------------------------
# Slack of the changed pins before
# ----------------------------------------------------------------------------

# The base's own final extraction is read where it exists. Extracting here
# would drop the router's patches from the database that is written.
proc eco_parasitics {spef} {
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return "extracted ([file tail $spef])"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# Worst slack over every path group: setup (max) at the slow corner, hold
# (min) at the fast one
proc eco_slack {delay args} {
  set scene [dict get {max slow min fast} $delay]
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -scenes $scene] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "unconstrained"
  }
  return [format %.1f $worst]
}

set parasitics_before [eco_parasitics $::env(RESULTS_DIR)/../base/$::env(ECO_START).spef]
set slack_before {}
foreach pin $load_pins {
  foreach delay {max min} {
    dict set slack_before $pin $delay [eco_slack $delay -to [get_pins $pin]]
  }
}
foreach delay {max min} {
  dict set slack_before block $delay [eco_slack $delay]
}

# The pins are looked up one by one, because a list would quote the escaped
# brackets of a name a second time
proc eco_load_pins {} {
  return [lmap pin $::load_pins {get_pins $pin}]
}
report_checks -to [eco_load_pins] -path_delay max -scenes slow -fields {fanout capacitance slew}

# ----------------------------------------------------------------------------
# Snapshot of the base
# ----------------------------------------------------------------------------

remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Length and number of wire entries stand for a net's wiring
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire count]]
}

set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shape $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Copied cells and nets
# ----------------------------------------------------------------------------

# Each cone leaf joins the net of its repeater tree that lies nearest the
# changed pins, so the new wires stay short and no tree gains a load at its
# root far from the cone.
proc eco_is_buffer {master} {
  set name [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}

proc eco_repeater_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![eco_is_buffer [$inst getMaster]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc eco_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

set ::buffer_masters [dict create]

# The cones go beside the changed pins
set sum_x 0
set sum_y 0
foreach load $loads {
  lassign [[$block findInst [lindex $load 0]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $loads]}]
set centre_y [expr {$sum_y / [llength $loads]}]

set added {}
foreach cell $cells {
  lassign $cell name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_route.tcl: $master_name is not loaded"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco_route.tcl: the base already has an instance $name"
  }
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  lappend added $name
  eco_report [format "cell   %-14s %-22s from %s" $name $master_name $origin]
}

set changed_nets {}
set new_nets {}
set cone_net {}
foreach net $nets {
  lassign $net name kind object pin
  switch $kind {
    cell {
      set base_net [odb::dbNet_create $block $name]
      if {$base_net eq "NULL"} {
        error "eco_route.tcl: the base already has a net $name"
      }
      [[$block findInst $object] findITerm $pin] connect $base_net
      lappend new_nets $base_net
    }
    leaf {
      set inst [$block findInst $object]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"
          || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco_route.tcl: the base has no driven pin $object/$pin"
      }
      set root [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        error "eco_route.tcl: the base has no port $object"
      }
      set root [$bterm getNet]
    }
    default {
      error "eco_route.tcl: unknown net kind $kind in eco_cones.txt"
    }
  }
  if {$kind ne "cell"} {
    # A port's own net is taken only where it has no input buffer, which
    # must stay the port's one load
    set candidates [eco_repeater_nets $root]
    if {[llength $candidates] > 1} {
      set candidates [lmap candidate $candidates {
        if {[llength [$candidate getBTerms]]} continue
        set candidate
      }]
    }
    set base_net $root
    set best ""
    foreach candidate $candidates {
      lassign [eco_driver_place $candidate] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set base_net $candidate
      }
    }
    lappend changed_nets $base_net
    eco_report [format "leaf   %-14s %s/%s on net %s, %.1f um from the cone" \
      $name $object $pin [$base_net getName] [expr {double($best) / $::units}]]
  }
  dict set cone_net $name $base_net
}

foreach pin $pins {
  lassign $pin cell mterm name
  [[$block findInst $cell] findITerm $mterm] connect [dict get $cone_net $name]
}

# ----------------------------------------------------------------------------
# Changed pins onto the cones
# ----------------------------------------------------------------------------

set old_nets {}
foreach load $loads {
  lassign $load inst_name pin name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $cone_net $name]
  lappend old_nets $old_net
  lappend changed_nets $old_net
  eco_report [format "load   %-14s %s/%s from net %s" $name $inst_name $pin [$old_net getName]]
}

# Each new cell goes to the mean place of the cells that drive it and that
# it drives, so that a larger cone spreads along its connections
for {set round 0} {$round < 4} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set input [$iterm isInputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Gates that drove only the changed pins are removed, back to the first
# gate that still has another load
set removed {}
set unread $old_nets
while {[llength $unread]} {
  set net [lindex $unread 0]
  set unread [lrange $unread 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set read 1
    }
  }
  if {$read || $driver eq "" || [[$driver getMaster] isSequential]
      || [[$driver getMaster] getType] eq "BLOCK"} continue
  set other_load 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other_load 1
    }
  }
  if {$other_load} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend unread [$iterm getNet]
      lappend changed_nets [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  eco_report "remove [$driver getName] ([[$driver getMaster] getName])"
  odb::dbInst_destroy $driver
  set changed_nets [lsearch -all -inline -not -exact $changed_nets $net]
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Placement of the new cells alone
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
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
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    incr moved
  }
}
if {$moved} {
  error "eco_route.tcl: $moved cells of the base moved in legalization"
}

foreach name $added {
  lassign [[$block findInst $name] getLocation] x y
  eco_report [format "place  %-14s at %.3f %.3f um" $name \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Fillers go back before the router, as in the base's detailed route
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Wires that end on a pin at a routing-window edge
# ----------------------------------------------------------------------------

# The same step as the base's repair stage (flow/route_repair.tcl, record
# Sixth pass): the router stops with DRT-1231 when a routing window takes
# in a pin through a wire point on its edge and finds none of the pin's
# access points inside. Every unchanged net with a wire point on a
# global-routing cell line and inside a pin shape of its own net, on the
# same layer, is routed again from its guides. Clock nets are left as they
# are, since the tree is frozen.
proc eco_window_nets {block} {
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

set window_nets {}
foreach net [eco_window_nets $block] {
  if {[$net getSigType] eq "CLOCK"} continue
  lappend window_nets $net
}
foreach net $window_nets {
  eco_report "reroute [$net getName]: its wire ends on a pin at a cell line"
  odb::dbWire_destroy [$net getWire]
}
eco_report [format "nets routed again for a pin at a cell line: %d" [llength $window_nets]]

set route_args [concat \
  [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log] \
  $::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

set antenna_rounds 0
while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]
       && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if {![design_is_routed]} {
  error "eco_route.tcl: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The finish stage reads the database and the base's constraints as the
# fill stage would leave them
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/$::env(ECO_START).sdc \
  $::env(RESULTS_DIR)/6_1_fill.sdc

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shape $net]} {
    incr rerouted
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_route.spef
set parasitics_after [eco_parasitics $::env(RESULTS_DIR)/eco_route.spef]

eco_report ""
eco_report "parasitics before: $parasitics_before"
eco_report "parasitics after:  $parasitics_after"
eco_report [format "%-48s %19s %19s" "slack (ps)" "setup at SS" "hold at FF"]
eco_report [format "%-48s %9s %9s %9s %9s" "" before after before after]
foreach pin [concat $load_pins block] {
  set line [format %-48s [expr {$pin eq "block" ? "worst of the block" : $pin}]]
  foreach delay {max min} {
    set after [expr {$pin eq "block" ? [eco_slack $delay] : [eco_slack $delay -to [get_pins $pin]]}]
    append line [format " %9s %9s" [dict get $slack_before $pin $delay] $after]
  }
  eco_report $line
}
eco_report ""
eco_report [format "%-32s %6d" "cells added" [llength $added]]
eco_report [format "%-32s %6d" "cells removed" [llength $removed]]
eco_report [format "%-32s %6d" "cells resized" $resized]
eco_report [format "%-32s %6d" "cells moved" $moved]
eco_report [format "%-32s %6d" "nets added" [llength $new_nets]]
eco_report [format "%-32s %6d" "nets unrouted for the ECO" [llength $changed_nets]]
eco_report [format "%-32s %6d" "nets with changed wires" $rerouted]
close $report

report_checks -to [eco_load_pins] -path_delay max -scenes slow -fields {fanout capacitance slew}
report_worst_slack -max
report_worst_slack -min
