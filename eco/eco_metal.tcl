# ----------------------------------------------------------------------------
# eco_metal.tcl
# Patched enable cones built from spare cells, in metal only
# ----------------------------------------------------------------------------

# Run as the flow variant eco on the base revision's routed database
# (ECO_START among its results). The cones of the changed pins come from the
# patched netlist (eco_cones.txt). Each cone cell is built from free spare
# cells of one spare cluster (Design Plan, section 11) by rewiring their
# pins: a spare input leaves its cluster's TIELO net for a cone net, and a
# spare output drives the cone. No cell is added, removed, resized or moved,
# and the fill stays, so only metal and via layers change. The cluster is
# chosen by distance and then by the setup slack of the changed pins.
#
# Settings (environment):
#   ECO_START           base database among the base's results
#   ECO_CANDIDATES      clusters, nearest first, whose slack is compared
#   ECO_SLEW_LIMIT_PS   the highest slew at SS, on placement estimates, that
#                       a candidate may give a changed net's pin (default 256
#                       ps, 80% of the Liberty limit of 320 ps, since the
#                       routed wire adds to the estimate)

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/$::env(ECO_START).odb ../base/$::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/eco_metal.rpt w]
proc eco_report {line} {
  puts "ECO: $line"
  puts $::report $line
}
eco_report "start  $::env(RESULTS_DIR)/../base/$::env(ECO_START).odb (metal-only change)"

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
    default { error "eco_metal.tcl: unknown line in eco_cones.txt: $line" }
  }
}
close $input
if {![llength $loads]} {
  error "eco_metal.tcl: eco_cones.txt names no changed pin"
}

set load_pins {}
foreach load $loads {
  lassign $load inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco_metal.tcl: the base has no pin $inst_name/$pin"
  }
  lappend load_pins $inst_name/$pin
}

# ----------------------------------------------------------------------------
# Cone cells as spare cells
# ----------------------------------------------------------------------------

# A cone cell's function, from its master (AO21x1_ASAP7_75t_R is AO21), is
# built from spare kinds: one of the same function, or the inverting cell
# and an inverter behind it. Pins keep their names (A, A1, A2, B, B1, B2).
set ::builds {
  INV   {{INV}}
  BUF   {{BUF} {INV INV}}
  NAND2 {{NAND2}}
  NOR2  {{NOR2}}
  AND2  {{AND2} {NAND2 INV}}
  OR2   {{OR2} {NOR2 INV}}
  AOI21 {{AOI21}}
  OAI21 {{OAI21}}
  AO21  {{AOI21 INV}}
  OA21  {{OAI21 INV}}
  AO22  {{AO22}}
}

# A cone cell that drives a changed pin sees the long wire to it; its build
# is tried first with the cluster's BUFx2 behind it, since an x1 spare
# output gave 342 ps of slew at SS over such a wire (run E4)
set ::drivers {}
foreach net $nets {
  lassign $net name kind object pin
  if {$kind ne "cell"} continue
  foreach load $loads {
    if {[lindex $load 2] eq $name} { lappend ::drivers $object }
  }
}
set ::drivers [lsort -unique $::drivers]

proc eco_function {master_name} {
  if {![regexp {^([A-Z]+[0-9]*)(x|xp|f)} $master_name -> function]} {
    error "eco_metal.tcl: no function in master $master_name"
  }
  return $function
}

# Spares by cluster: kind (INV, NAND2, ...) and free instances. A spare is
# free while every input is on its cluster's TIELO net and its output
# drives nothing.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster]} continue
  set low [$block findNet ${cluster}_lo]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} { set free 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] > 1} { set free 0 }
  }
  if {!$free} continue
  dict lappend clusters $cluster [list [eco_function [[$inst getMaster] getName]] $inst]
}
if {![dict size $clusters]} {
  error "eco_metal.tcl: the base has no free spare cells"
}

# Kinds that the cones need, cell by cell: the first build whose kinds a
# cluster has free
proc eco_assign {cluster_spares buffered} {
  set taken {}
  set assignment {}
  foreach cell $::cells {
    lassign $cell name master_name origin
    set function [eco_function $master_name]
    if {![dict exists $::builds $function]} {
      error "eco_metal.tcl: no spare build for a $master_name ($name)"
    }
    set chosen ""
    set builds [dict get $::builds $function]
    if {$buffered && [lsearch -exact $::drivers $name] >= 0} {
      set builds [concat [lmap build $builds { concat $build BUF }] $builds]
    }
    foreach build $builds {
      set picks {}
      set used $taken
      foreach kind $build {
        set pick ""
        foreach spare $cluster_spares {
          lassign $spare spare_kind inst
          if {$spare_kind eq $kind && [lsearch -exact $used $inst] < 0} {
            set pick $inst
            break
          }
        }
        if {$pick eq ""} break
        lappend picks $pick
        lappend used $pick
      }
      if {[llength $picks] == [llength $build]} {
        set chosen $picks
        set taken $used
        break
      }
    }
    if {$chosen eq ""} { return "" }
    dict set assignment $name $chosen
  }
  return $assignment
}

proc eco_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------------

set ::buffer_masters [dict create]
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
      if {[string match spare_* [$inst getName]]} continue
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

# The net of a leaf's repeater tree whose driver lies nearest a point
proc eco_leaf_net {kind object pin x y} {
  set block [ord::get_db_block]
  if {$kind eq "leaf"} {
    set inst [$block findInst $object]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"
        || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco_metal.tcl: the base has no driven pin $object/$pin"
    }
    set root [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $object]
    if {$bterm eq "NULL"} {
      error "eco_metal.tcl: the base has no port $object"
    }
    set root [$bterm getNet]
  }
  set candidates [eco_repeater_nets $root]
  if {[llength $candidates] > 1} {
    set candidates [lmap candidate $candidates {
      if {[llength [$candidate getBTerms]]} continue
      set candidate
    }]
  }
  set best ""
  set chosen $root
  foreach candidate $candidates {
    lassign [eco_driver_place $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $candidate
    }
  }
  return [list $chosen $best]
}

# ----------------------------------------------------------------------------
# Rewiring, with an undo list
# ----------------------------------------------------------------------------

# Each change is kept as {iterm old_net} so that a trial can be undone;
# nets made for a trial are destroyed with it
set ::undo {}
set ::made_nets {}
set ::released {}

proc eco_connect {iterm net} {
  lappend ::undo [list $iterm [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
}

proc eco_make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_metal.tcl: the base already has a net $name"
  }
  lappend ::made_nets $net
  return $net
}

proc eco_undo {} {
  foreach change [lreverse $::undo] {
    lassign $change iterm net
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
  }
  foreach net $::made_nets { odb::dbNet_destroy $net }
  foreach object $::released { $object setDoNotTouch 1 }
  set ::undo {}
  set ::made_nets {}
  set ::released {}
}

# Builds the cones on one cluster's spares. Returns the changed nets that
# lose their wires, the leaf lines and the spare uses for the report.
proc eco_apply {cluster assignment} {
  set block [ord::get_db_block]
  set low [$block findNet ${cluster}_lo]
  set insts {}
  dict for {name picks} $assignment { lappend insts {*}$picks }
  foreach object [concat $insts [list $low]] {
    $object setDoNotTouch 0
    lappend ::released $object
  }
  lassign [eco_centre $insts] x y

  set changed [list $low]
  set lines {}
  set cone_net [dict create]
  set output_of [dict create]

  # Outputs: the last spare of each build drives the cone cell's net; the
  # spares of a build are chained output to first input
  foreach cell $::cells {
    lassign $cell name master_name origin
    set picks [dict get $assignment $name]
    for {set k 0} {$k < [llength $picks] - 1} {incr k} {
      set inner [eco_make_net ${name}_inner_$k]
      set from [lindex $picks $k]
      set to [lindex $picks [expr {$k + 1}]]
      eco_connect [$from findITerm Y] $inner
      eco_connect [$to findITerm A] $inner
    }
    dict set output_of $name [lindex $picks end]
    lappend lines [format "cell   %-14s %-22s from %-10s as %s" $name $master_name $origin \
      [join [lmap inst $picks { $inst getName }] " + "]]
  }
  foreach net $::nets {
    lassign $net name kind object pin
    if {$kind eq "cell"} {
      set made [eco_make_net $name]
      eco_connect [[dict get $output_of $object] findITerm Y] $made
      dict set cone_net $name $made
      continue
    }
    lassign [eco_leaf_net $kind $object $pin $x $y] leaf distance
    dict set cone_net $name $leaf
    lappend changed $leaf
    lappend lines [format "leaf   %-14s %s/%s on net %s, %.1f um from the cluster" \
      $name $object $pin [$leaf getName] [expr {double($distance) / $::units}]]
  }
  # Cone pins: the first spare of the cell's build takes the cone cell's
  # input pins by name
  foreach pin $::pins {
    lassign $pin cell mterm name
    set first [lindex [dict get $assignment $cell] 0]
    set iterm [$first findITerm $mterm]
    if {$iterm eq "NULL"} {
      error "eco_metal.tcl: spare [$first getName] has no pin $mterm"
    }
    eco_connect $iterm [dict get $cone_net $name]
  }
  # Every used spare input must have left the TIELO net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $low} {
        error "eco_metal.tcl: spare [$inst getName] keeps [[$iterm getMTerm] getName] tied"
      }
    }
  }
  foreach load $::loads {
    lassign $load inst_name pin name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lappend changed [$iterm getNet]
    lappend lines [format "load   %-14s %s/%s from net %s" $name $inst_name $pin [[$iterm getNet] getName]]
    eco_connect $iterm [dict get $cone_net $name]
  }
  set cone_nets [lsort -unique [concat [dict values $cone_net] [lmap net $::made_nets { set net }]]]
  return [list [lsort -unique $changed] $lines $insts $cone_nets]
}

# ----------------------------------------------------------------------------
# Slack of the changed pins
# ----------------------------------------------------------------------------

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

proc eco_load_pins {} {
  return [lmap pin $::load_pins {get_pins $pin}]
}

proc eco_pin_slacks {} {
  set slacks {}
  foreach pin $::load_pins {
    foreach delay {max min} {
      dict set slacks $pin $delay [eco_slack $delay -to [get_pins $pin]]
    }
  }
  return $slacks
}

# Worst slew at SS over every pin of the given nets, in ps
proc eco_net_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Before: the base's own final extraction
# A dry run (ECO_DRY_RUN=1) stops after the rewiring, before any routing,
# and may start from an unrouted database with placement estimates.
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
set spef $::env(RESULTS_DIR)/../base/$::env(ECO_START).spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
} elseif {$dry_run} {
  estimate_parasitics -placement
} else {
  error "eco_metal.tcl: no parasitics $spef beside the start database"
}
set slack_before [eco_pin_slacks]
set slew_before {}
foreach pin $load_pins {
  dict set slew_before $pin [get_property [get_pins $pin] slew_max]
}
foreach delay {max min} {
  dict set slack_before block $delay [eco_slack $delay]
}
report_checks -to [eco_load_pins] -path_delay max -scenes slow -fields {fanout capacitance slew}

# ----------------------------------------------------------------------------
# Choice of the cluster
# ----------------------------------------------------------------------------

# Clusters that can build every cone cell, nearest first: the sum of the
# distances from the cluster's centre to the cone's leaf drivers and to the
# changed pins
set ends {}
foreach load $loads {
  lappend ends [[$block findInst [lindex $load 0]] getLocation]
}
foreach net $nets {
  lassign $net name kind object pin
  if {$kind eq "leaf"} {
    lappend ends [[$block findInst $object] getLocation]
  }
}
set ranked {}
set ranked {}
dict for {cluster spares} $clusters {
  set assignment [eco_assign $spares 1]
  if {$assignment eq ""} continue
  set insts {}
  dict for {name picks} $assignment { lappend insts {*}$picks }
  lassign [eco_centre $insts] x y
  set cost 0
  foreach end $ends {
    lassign $end ex ey
    incr cost [expr {abs($ex - $x) + abs($ey - $y)}]
  }
  lappend ranked [list $cost $cluster $assignment]
}
if {![llength $ranked]} {
  error "eco_metal.tcl: no spare cluster can build the cones"
}
set ranked [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(ECO_CANDIDATES) - 1}]]
# Each cluster is tried with its buffered builds and, where they differ,
# without the buffer
set trials {}
foreach candidate $ranked {
  lassign $candidate cost cluster assignment
  lappend trials $candidate
  set plain [eco_assign [dict get $clusters $cluster] 0]
  if {$plain ne $assignment} {
    lappend trials [list $cost $cluster $plain]
  }
}

# Each candidate is built in turn and timed on placement estimates, which
# suit a comparison. A candidate whose changed nets see more slew at SS than
# ECO_SLEW_LIMIT_PS is set aside; of the others, the worst setup slack of
# the changed pins decides.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT_PS)] ? $::env(ECO_SLEW_LIMIT_PS) : 256}]
eco_report [format "%-14s %12s %10s %10s  %s" cluster "distance_um" "setup_ps" "slew_ps" "spares"]
set best ""
foreach candidate $trials {
  lassign $candidate cost cluster assignment
  set applied [eco_apply $cluster $assignment]
  estimate_parasitics -placement
  set worst ""
  foreach pin $load_pins {
    set slack [eco_slack max -to [get_pins $pin]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  set slew [eco_net_slew [lindex $applied 3]]
  eco_undo
  eco_report [format "%-14s %12.1f %10s %10.1f  %s" $cluster [expr {double($cost) / $units}] $worst $slew \
    [join [lmap {name picks} $assignment { join [lmap inst $picks { $inst getName }] + }] ", "]]
  if {$slew > $slew_limit} continue
  if {$best eq "" || $worst > [lindex $best 0]} {
    set best [list $worst $cluster $assignment]
  }
}
if {$best eq ""} {
  error "eco_metal.tcl: every candidate exceeds the slew bound of $slew_limit ps at SS"
}
lassign $best best_slack cluster assignment
eco_report "chosen $cluster ([llength [concat {*}[dict values $assignment]]] spare cells, slew bound $slew_limit ps)"

# ----------------------------------------------------------------------------
# Snapshot of the base
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

global_route -start_incremental

lassign [eco_apply $cluster $assignment] changed_nets lines used cone_nets
foreach line $lines { eco_report $line }
set ::undo {}
set ::released {}
[$block findNet ${cluster}_lo] setDoNotTouch 1

# An old enable driver left with no load keeps its place and master
foreach net $changed_nets {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      eco_report "unloaded [[$driver getInst] getName] keeps its place"
    }
  }
}

set moved 0
set resized 0
set removed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} { incr moved }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
if {$added || $removed || $resized || $moved} {
  error "eco_metal.tcl: the change touched cells: $added added, $removed removed, $resized resized, $moved moved"
}

if {$dry_run} {
  estimate_parasitics -placement
  foreach pin $load_pins {
    eco_report [format "dry run: %s setup %s ps (placement estimate)" $pin [eco_slack max -to [get_pins $pin]]]
  }
  eco_report [format "dry run: worst slew of the changed nets %.1f ps (placement estimate)" [eco_net_slew $cone_nets]]
  eco_report "dry run: [llength $used] spare cells used, $added added, $removed removed, $resized resized, $moved moved"
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The same step as the base's repair stage (flow/route_repair.tcl, record
# Sixth pass): an unchanged net with a wire point on a global-routing cell
# line inside a pin shape of its own, on the same layer, is routed again
# from its guides, or the router can stop with DRT-1231. Clock nets are
# left as they are, since the tree is frozen.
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
  odb::dbWire_destroy [$net getWire]
}
eco_report [format "nets routed again for a pin at a cell line: %d" [llength $window_nets]]

set route_args [concat \
  [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log] \
  $::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

# Antenna diodes would be new cells, so a violation is left for the
# sign-off antenna check to judge rather than repaired here
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
eco_report "nets with an antenna violation after the route: $antenna_nets"

if {![design_is_routed]} {
  error "eco_metal.tcl: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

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
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_route.spef }

eco_report ""
eco_report "parasitics before: extracted ([file tail $spef])"
eco_report "parasitics after:  extracted (eco_route.spef)"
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
eco_report [format "%-48s %9s %9s" "slew at SS (ps)" before after]
foreach pin $load_pins {
  eco_report [format "%-48s %9.1f %9.1f" $pin [dict get $slew_before $pin] \
    [get_property [get_pins $pin] slew_max]]
}
eco_report [format "%-48s %9s %9.1f" "worst pin of the changed nets" -- [eco_net_slew $cone_nets]]
eco_report ""
eco_report [format "%-32s %6d" "spare cells used" [llength $used]]
eco_report [format "%-32s %6d" "cells added" $added]
eco_report [format "%-32s %6d" "cells removed" $removed]
eco_report [format "%-32s %6d" "cells resized" $resized]
eco_report [format "%-32s %6d" "cells moved" $moved]
eco_report [format "%-32s %6d" "nets unrouted for the ECO" [llength $changed_nets]]
eco_report [format "%-32s %6d" "nets with changed wires" $rerouted]
close $report

report_checks -to [eco_load_pins] -path_delay max -scenes slow -fields {fanout capacitance slew}
report_worst_slack -max
report_worst_slack -min
