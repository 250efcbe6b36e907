# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and settings against floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Cells of a globally placed database are legalized in this session first,
# so that keep-outs are judged on rows. Nothing is saved.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  detailed_placement
}

# A deliberate fault, for the test that this check can fail
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.48
set target_aspect      1.5
set target_top_layer   M7
set target_chains      9
set core_chains        8

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

if {$::env(FLOOR_UTILIZATION) != $target_utilization} {
  fail "FLOOR_UTILIZATION is $::env(FLOOR_UTILIZATION), not $target_utilization"
}
if {$::env(FLOOR_ASPECT) != $target_aspect} {
  fail "FLOOR_ASPECT is $::env(FLOOR_ASPECT), not $target_aspect"
}
if {$::env(MAX_ROUTING_LAYER) ne $target_top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $target_top_layer"
}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] > [[$tech findLayer M2] getRoutingLevel]} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), above M2"
}
foreach halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] {
  if {$halo <= 0} {
    fail "macro keep-out of $halo um"
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Starting utilization counts the synthesized cells, before scan and repair
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(CHECK_SYNTH_DATABASE)
set synthesized_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight]}]
}

set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set utilization [expr {$synthesized_area / (double($core_width) * $core_height)}]
set aspect [expr {double($core_height) / $core_width}]
if {abs($utilization - $target_utilization) > 0.005} {
  fail [format "starting utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {abs($aspect - $target_aspect) > 0.01} {
  fail [format "core aspect %.3f, target %.1f" $aspect $target_aspect]
}
if {[info exists ::env(FROZEN_CORE_SIZE)] && $::env(FROZEN_CORE_SIZE) ne ""} {
  lassign $::env(FROZEN_CORE_SIZE) frozen_width frozen_height
  set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
  set die [$block getDieArea]
  if {$core_width != round($frozen_width * $dbu) || $core_height != round($frozen_height * $dbu)} {
    fail "core [microns $core_width] x [microns $core_height] um, frozen outline $frozen_width x $frozen_height um"
  }
  if {[$die dx] != $core_width + 2 * $margin || [$die dy] != $core_height + 2 * $margin
      || [$core xMin] - [$die xMin] != $margin || [$core yMin] - [$die yMin] != $margin} {
    fail "die [microns [$die dx]] x [microns [$die dy]] um is not the core with a $::env(CORE_MARGIN) um margin"
  }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Queue-table banks of lane group g sit in row g, columns 0 and 1 by half;
# link bank g in row g, column 2. Rows count from the north edge down.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set first_pin ""
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M4"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$first_pin eq "" || $centre < $first_pin} { set first_pin $centre }
    }
  }
}
set row_y {}
set slot_x {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [plain [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.g_half\[(\d+)\]\.u_qtable\.} $name -> lane half]} {
    set row $lane
    set column $half
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_link\.} $name -> lane]} {
    set row $lane
    set column 2
  } else {
    fail "macro $name is neither a queue-table nor a link bank"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY"} {
    fail "macro $name is [$inst getOrient], not MY with pins facing east"
  }
  dict lappend row_y $row [$box yMin]
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "macro $name is not on a row boundary"
  }
  if {$first_pin eq "" || ([$box yMin] + $first_pin - $m4_origin) % $m4_pitch != 0} {
    fail "macro $name has its M4 pins off the M4 tracks"
  }
  if {[$box xMax] > $core_middle} {
    fail "macro $name reaches into the east half"
  }
  dict lappend slot_x $column [$box xMin]
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}

# Rows from the north edge down, each level and clear of the next. Row
# boundaries and M4 tracks coincide once per grid step, so the top row lies
# less than one step below the core's north edge.
set divisor $row_height
set remainder $m4_pitch
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set grid_step [expr {$row_height * $m4_pitch / $divisor}]
set above [$core yMax]
foreach row {0 1 2 3} {
  if {![dict exists $row_y $row]} continue
  set levels [lsort -unique [dict get $row_y $row]]
  if {[llength $levels] != 1} {
    fail "SRAM row $row is not level"
    continue
  }
  set y [lindex $levels 0]
  if {$y + [$sram_master getHeight] > $above} {
    fail "SRAM row $row overlaps the row above it or the core edge"
  }
  if {$row == 0 && [$core yMax] - ($y + [$sram_master getHeight]) >= $grid_step} {
    fail "SRAM row 0 is not at the north edge"
  }
  set above $y
}
set previous -1
foreach column {0 1 2} {
  if {![dict exists $slot_x $column]} continue
  set positions [lsort -unique [dict get $slot_x $column]]
  if {[llength $positions] != 1} {
    fail "SRAM column $column is not aligned"
  }
  if {[lindex $positions 0] <= $previous} {
    fail "SRAM column $column is not east of column [expr {$column - 1}]"
  }
  set previous [lindex $positions 0]
}

# Keep-outs: no row and no standard cell within the halo of a macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [plain [$inst getName]] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc inside_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set name [inside_keepout [$row getBBox]]
  if {$name ne ""} {
    fail "row [$row getName] runs inside the keep-out of $name"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set name [inside_keepout [$inst getBBox]]
  if {$name ne ""} {
    incr intruders
    if {$intruders <= 5} {
      fail "cell [plain [$inst getName]] is placed in the keep-out of $name"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Edge of each interface, first match wins
set interface_edges {
  {arr_*           west}
  {cr_*            west}
  {bus_in_*        west}
  {bus_out_*       east}
  {xb_*            east}
  {dep_*           east}
  {ctl_*           north}
  {clk_ctl         north}
  {rst_ctl_n       north}
  {clk_core        south}
  {rst_core_n      south}
  {scan_*          south}
}

set sram_bottom [$core yMax]
foreach inst $macros {
  set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
}
set bus_low [$die yMax]
set bus_high [$die yMin]
set bus_heights {}
set bus_pitch {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name is not placed"
    continue
  }
  set expected ""
  foreach entry $interface_edges {
    if {[string match [lindex $entry 0] $name]} {
      set expected [lindex $entry 1]
      break
    }
  }
  if {$expected eq ""} {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      fail "port $name belongs to no interface"
    }
    continue
  }
  set edge [pin_edge $box]
  if {$edge ne $expected} {
    fail "port $name is on the $edge edge, not $expected"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fail "port $name is on [$layer getName], above $target_top_layer"
  }
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Lanes at the height of their SRAM row
  set lane ""
  if {[regexp {^(arr_valid|dep_valid)\[(\d+)\]$} $name -> - bit]} { set lane $bit }
  if {[regexp {^(arr_desc|dep_desc)\[(\d+)\]$} $name -> - bit]} { set lane [expr {$bit / 38}] }
  if {[regexp {^cr_credit\[(\d+)\]$} $name -> bit]} { set lane [expr {$bit / 8}] }
  if {$lane ne ""} {
    set row_top [expr {$lane == 0 ? [$core yMax] : [lindex [dict get $row_y [expr {$lane - 1}]] 0]}]
    set row_bottom [lindex [dict get $row_y $lane] 0]
    if {$middle_y > $row_top || $middle_y < $row_bottom} {
      fail "port $name is not at the height of SRAM row $lane"
    }
  }

  # Bus pins on M4 and M6 in the south band
  if {[string match bus_* $name]} {
    if {[$layer getName] ni {M4 M6}} {
      fail "port $name is on [$layer getName], not M4 or M6"
    }
    set bus_low [expr {min($bus_low, [$box yMin])}]
    set bus_high [expr {max($bus_high, [$box yMax])}]
    dict lappend bus_heights "$edge [$layer getName]" $middle_y
    dict set bus_pitch [$layer getName] [$layer getPitch]
  }

  # Control port toward the east
  if {$expected eq "north" && [$box xMin] < $core_middle} {
    fail "port $name is in the west half of the north edge"
  }
}
if {$bus_high > $sram_bottom} {
  fail "bus pins reach [microns $bus_high] um, above the lowest SRAM row at [microns $sram_bottom] um"
}
if {$bus_high - $bus_low > 32 * $dbu} {
  fail "bus pins span [microns [expr {$bus_high - $bus_low}]] um of each edge"
}

# Bus pins on every second track, so that half the band's M4 and M6
# tracks stay with the cells beneath
dict for {key heights} $bus_heights {
  set pitch [dict get $bus_pitch [lindex $key 1]]
  set heights [lsort -integer $heights]
  for {set k 1} {$k < [llength $heights]} {incr k} {
    if {[lindex $heights $k] - [lindex $heights [expr {$k - 1}]] < 2 * $pitch} {
      fail "bus pins on the [lindex $key 0] edge stand [microns [expr {[lindex $heights $k] - [lindex $heights [expr {$k - 1}]]}]] um apart on [lindex $key 1]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Net behind a pin, back through buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and scan output ports reached from a net, through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc first_stage {name} {
  return [regexp {\.stage1(\[\d+\])?(\$.*)?$} [plain $name]]
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    incr plain_flops
    continue
  }
  incr scan_flops
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    fail "scan enable of [plain [$inst getName]] does not come from scan_en"
  }
}
if {$plain_flops} {
  fail "$plain_flops flip-flops are not scan flip-flops"
}

set chained {}
set lengths {}
for {set k 0} {$k < $target_chains} {incr k} {
  set clock [expr {$k < $core_chains ? "clk_core" : "clk_ctl"}]
  set scan_in [$block findBTerm scan_in\[$k\]]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$k\]"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set last ""
  set end ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $chained $inst]} {
      fail "chain $k loops at [plain [$inst getName]]"
      break
    }
    dict set chained $inst $k
    incr length
    set last $inst
    set domain [source_port [$inst findITerm CLK]]
    if {$domain ne $clock} {
      fail "chain $k on $clock holds [plain [$inst getName]] on '$domain'"
    }
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set end [lindex $loads 0 1]
  }
  if {$end ne "scan_out\[$k\]"} {
    fail "chain $k from scan_in\[$k\] does not end on scan_out\[$k\] (after $length flip-flops)"
  }
  if {$last ne "" && [first_stage [$last getName]]} {
    fail "chain $k ends on the first synchronizer stage [plain [$last getName]]"
  }
  if {$length == 0} {
    fail "chain $k is empty"
  }
  lappend lengths $length
  puts [format "chain %d  %-8s %6d flip-flops" $k $clock $length]
}
if {[dict size $chained] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flip-flops are on no chain"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains \
    && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk_core chains are not balanced: $core_lengths"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "core %s x %s um, starting utilization %.2f%%, aspect %.3f" \
  [microns $core_width] [microns $core_height] [expr {100 * $utilization}] $aspect]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan and scan targets met"
