# ----------------------------------------------------------------------------
# cts_repair.tcl
# SRAM clock taps, clocked constraints and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root wire from the clock pin
# ----------------------------------------------------------------------------

# The clk_core pin on the south edge fed the tree's root buffers over about
# 110 um of wire, whose input slew was 88 ps at TT. Buffers go at the pin and
# every ROOT_BUFFER_STEP along the way to the root buffers' centre.
set root_port [$block findBTerm clk_core]
set root_net [$root_port getNet]
set root_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend root_loads $iterm
  set box [[$iterm getInst] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $root_loads]} {
  error "cts_repair.tcl: clk_core drives no tree"
}
set target_x [expr {$sum_x / [llength $root_loads]}]
set target_y [expr {$sum_y / [llength $root_loads]}]
set pin_box [$root_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + $dbu}]
set root_length [expr {abs($target_x - $pin_x) + abs($target_y - $pin_y)}]
set root_step [expr {round($::env(ROOT_BUFFER_STEP) * $dbu)}]
set root_master [$db findMaster $::env(ROOT_BUFFER)]

foreach iterm $root_loads { $iterm disconnect }
set input_net $root_net
set index 0
for {set along 0} {$along < $root_length - $root_step / 2 || $index == 0} {incr along $root_step} {
  set fraction [expr {double($along) / $root_length}]
  set buffer [odb::dbInst_create $block $root_master clk_core_root_buffer_$index]
  set output_net [odb::dbNet_create $block clk_core_root_$index]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($pin_x + $fraction * ($target_x - $pin_x))}] \
    [expr {round($pin_y + $fraction * ($target_y - $pin_y))}]
  $buffer setPlacementStatus PLACED
  set input_net $output_net
  incr index
}
foreach iterm $root_loads { $iterm connect $input_net }
global_connect
puts [format "Clock root: %d buffers over %.1f um from the clk_core pin" $index \
  [expr {double($root_length) / $dbu}]]

# ----------------------------------------------------------------------------
# Leaf buffers far from their registers
# ----------------------------------------------------------------------------

# The tree builder leaves some leaf buffers at the branch point of their
# subtree rather than among their registers. In the first routed pass one
# departure leaf stood 40 um from its ten registers, and their clock pins
# saw 88 ps of slew at TT against 60. A leaf buffer whose registers' centre
# is more than 10 um away is moved to that centre, with the tree's dummy
# loads on its net; detailed placement below legalizes them.
set leaf_limit [expr {10 * $dbu}]
set leaves_moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set dummies {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    } else {
      set only_registers 0
    }
  }
  if {!$only_registers || !$count} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set box [$leaf getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
  if {$distance <= $leaf_limit} continue
  foreach inst [concat [list $leaf] $dummies] {
    set box [$inst getBBox]
    $inst setLocation [expr {$centre_x - ([$box xMax] - [$box xMin]) / 2}] \
      [expr {$centre_y - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
  }
  puts [format "Leaf %s moved %.1f um to its %d registers" [$leaf getName] \
    [expr {double($distance) / $dbu}] $count]
  incr leaves_moved
}
puts "Leaf buffers moved to their registers: $leaves_moved"

# ----------------------------------------------------------------------------
# Leaf buffers over spread registers
# ----------------------------------------------------------------------------

# A leaf whose registers lie far apart gives its farthest clock pin a long
# branch. In run F11 the worst clock pin at TT (58.0 ps against 60) was
# g_lane[1].u_depart.dep_desc[35] on the departure descriptor's leaf
# clknet_2_1__leaf_g_lane[1].u_depart.desc_clk: one BUFx8 at x = 69 um fed
# eight registers from x = 42 to 124 um, 20 fF of wire, the farthest pin
# 55 um away. The tree builder keeps a gated subtree's few registers in one
# cluster however far apart they are. Such a leaf is split: its registers
# are halved along the longer side of their box until each part lies within
# CTS_LEAF_REACH of its centre, and each further part gets a buffer of the
# leaf's master, fed from the leaf's input and placed at the part's centre.
# The balance below sets the arrivals again.
proc leaf_parts {entries reach} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set cx [expr {$sum_x / [llength $entries]}]
  set cy [expr {$sum_y / [llength $entries]}]
  set far 0
  set x0 ""
  foreach entry $entries {
    lassign $entry iterm x y
    set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
    if {$x0 eq ""} { lassign [list $x $x $y $y] x0 x1 y0 y1 }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$far <= $reach || [llength $entries] < 2} {
    return [list [list $cx $cy $entries]]
  }
  set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                 [leaf_parts [lrange $sorted $half end] $reach]]
}

set leaf_reach [expr {round($::env(CTS_LEAF_REACH) * $dbu)}]
set leaves_split 0
set split_buffers 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set entries {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[string match clkload* [$load getName]]} continue
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set box [$iterm getBBox]
      lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set only_registers 0
    }
  }
  if {!$only_registers || [llength $entries] < 2} continue
  set parts [leaf_parts $entries $leaf_reach]
  if {[llength $parts] < 2} continue
  set input [[$leaf findITerm A] getNet]
  set leaf_master [$leaf getMaster]
  set width [$leaf_master getWidth]
  set height [$leaf_master getHeight]
  set first 1
  foreach part $parts {
    lassign $part cx cy members
    if {$first} {
      $leaf setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
      $leaf setPlacementStatus PLACED
      set first 0
      continue
    }
    incr split_buffers
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_split_$split_buffers]
    set part_net [odb::dbNet_create $block clknet_split_$split_buffers]
    $part_net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $part_net
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $part_net
    }
    $buffer setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Leaf %s split in %d parts for %d registers" [$leaf getName] [llength $parts] [llength $entries]]
  incr leaves_split
}
puts "Leaf buffers split: $leaves_split, with $split_buffers buffers added"

# ----------------------------------------------------------------------------
# Leaf buffers of the register tree
# ----------------------------------------------------------------------------

# Buffers are followed down from the clock port. Clock gates and inverters
# end the walk, so a tap is never behind a gate or of the wrong polarity.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend next $output
        foreach load [$output getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# Input net of the leaf buffer nearest a point
proc leaf_tap {leaves x y} {
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  return [list [[$nearest findITerm A] getNet] $nearest $best]
}

set ::leaves_of {}
proc leaves_below {root} {
  global leaves_of
  set name [$root getName]
  if {![dict exists $leaves_of $name]} {
    set leaves [register_leaves $root]
    if {![llength $leaves]} {
      error "cts_repair.tcl: no leaf buffer below $name"
    }
    dict set leaves_of $name $leaves
  }
  return [dict get $leaves_of $name]
}

# ----------------------------------------------------------------------------
# SRAM clock drivers
# ----------------------------------------------------------------------------

# Each SRAM clock pin (25 fF) gets a buffer of its own. The buffer's input
# shares the net that feeds the nearest leaf buffer, so the pin sits at the
# same depth as the registers around it.
set driver_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$driver_master eq "NULL"} {
  error "cts_repair.tcl: no master $::env(SRAM_CLOCK_BUFFER)"
}
set driver_width [$driver_master getWidth]

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] != 2 * $macro_count} {
  error "cts_repair.tcl: the SRAM clock pins were not detached before the tree"
}

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [leaf_tap [leaves_below [$block findNet $root_name]] $pin_x $pin_y] tap leaf distance

  # Placed just east of the macro, where its pins face the channel
  set driver [odb::dbInst_create $block $driver_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $tap
  [$driver findITerm Y] connect $net
  $iterm connect $net
  set box [$inst getBBox]
  set x [expr {[$box xMax] + round(1.5 * $dbu)}]
  if {$x + $driver_width > [[$block getCoreArea] xMax]} {
    set x [expr {[$box xMin] - round(1.5 * $dbu) - $driver_width}]
  }
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED

  puts [format "SRAM clock %s/%s on %s, tapped beside %s (%.1f um)" \
    [string map {\\ {}} $inst_name] $pin [$driver getName] [$leaf getName] \
    [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

# The edits above leave the placement parasitics stale, and every later
# resizer command stops on that (EST-0104) until they are estimated again.
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated subtrees balanced against the free registers
# ----------------------------------------------------------------------------

# The tree builder's own balancing left 140.7 ps of skew at SS in run F9
# (cts_balance.tcl gives the measurement and the method).
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/cts_balance.tcl
cts_balance::run clk_core $::env(CTS_BALANCE_ROUNDS)
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable is released so that the shift paths (QN to SI) get hold
# repair too. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew

# Hold repair may use the delay cells HB1xp67 to HB4xp67, which the
# platform's dont-use list bars with every other *xp* cell. In run F7 it
# inserted 13,189 BUFx2-class hold buffers, 658 of them in the west bus-pin
# corner, whose crowding slowed detailed routing; a delay cell gives a hold
# path more delay in one cell.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

repair_timing_helper

# Hold delay cells off the D inputs of setup-critical endpoints
# (hold_relocate.tcl), then hold repair again for what is left
source $::env(PROJECT_ROOT)/flow/hold_relocate.tcl
hold_relocate::run $::env(HOLD_RELOCATE_ENDPOINTS) $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Buffers of the bus inputs away from the west bus pins
source $::env(PROJECT_ROOT)/flow/spread_bus_holds.tcl
spread_bus_holds

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew

source $::env(PROJECT_ROOT)/flow/report_grades.tcl
report_grades tree
