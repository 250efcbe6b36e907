# ----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Each chain keeps its flip-flops, its ports and its place in the scan
# plan. Only the order inside it changes: flip-flops of one leaf buffer are
# linked to each other, so nearly every QN to SI path sees no clock skew.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock leaf and clock gate of a flip-flop
# ----------------------------------------------------------------------------

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf port
  set gate none
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {$leaf eq "port"} { set leaf [$source getName] }
    if {[string match ICG* $master]} {
      set gate [$source getName]
      break
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list $leaf $gate]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

proc first_stage {name} {
  return [regexp {\.stage1(\[\d+\])?(\$.*)?$} [string map {\\ {}} $name]]
}

# ----------------------------------------------------------------------------
# Hold slack of the scan links
# ----------------------------------------------------------------------------

# Slack at each SI, split by what the two flip-flops of the link share.
# Links into a multi-fanout QN net count at their own SI only.
proc report_links {title chains margin} {
  set classes {leaf gate other}
  foreach class $classes {
    dict set count $class 0
    dict set failing $class 0
    dict set margin_only $class 0
    dict set worst $class 1e9
    dict set total $class 0.0
  }
  foreach chain $chains {
    set previous ""
    foreach inst $chain {
      if {$previous ne ""} {
        lassign [clock_source $previous] leaf_a gate_a
        lassign [clock_source $inst] leaf_b gate_b
        if {$leaf_a eq $leaf_b} {
          set class leaf
        } elseif {$gate_a eq $gate_b} {
          set class gate
        } else {
          set class other
        }
        set slack [get_property [sta_pin $inst SI] slack_min]
        dict incr count $class
        dict set total $class [expr {[dict get $total $class] + $slack}]
        if {$slack < [dict get $worst $class]} { dict set worst $class $slack }
        if {$slack < 0} {
          dict incr failing $class
        } elseif {$slack < $margin} {
          dict incr margin_only $class
        }
      }
      set previous $inst
    }
  }
  puts "Scan link hold slack, $title (margin [format %.1f $margin] ps)"
  puts [format "  %-24s %7s %9s %9s %10s %10s" "flip-flops share" links "below 0" "0..margin" "worst ps" "mean ps"]
  foreach class $classes label {"clock leaf" "gate (or none), not leaf" "neither"} {
    set links [dict get $count $class]
    if {!$links} {
      puts [format "  %-24s %7d" $label 0]
      continue
    }
    puts [format "  %-24s %7d %9d %9d %10.1f %10.1f" $label $links [dict get $failing $class] \
      [dict get $margin_only $class] [dict get $worst $class] \
      [expr {[dict get $total $class] / $links}]]
  }
}

# ----------------------------------------------------------------------------
# Chains as stitched after placement
# ----------------------------------------------------------------------------

set chains {}
set summary [open $::env(SCAN_CHAIN_DIR)/chains.txt]
gets $summary
set chain_clocks {}
while {[gets $summary line] >= 0} {
  lappend chain_clocks [lindex $line 1]
}
close $summary

set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set file [open $::env(SCAN_CHAIN_DIR)/chain_$index.txt]
  set order {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} continue
    if {![dict exists $by_name $line]} {
      error "scan_restitch.tcl: $line of chain $index is not in the database"
    }
    lappend order [dict get $by_name $line]
  }
  close $file
  lappend chains $order
}

set margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
estimate_parasitics -placement
report_links "as stitched after placement" $chains $margin

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# Nearest-neighbour walk from a point through a list of flip-flops
proc walk {insts x y} {
  set left {}
  foreach inst $insts { lappend left [list $inst {*}[centre $inst]] }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set k 0
    foreach entry $left {
      lassign $entry inst inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Leaves in the order that the chain first reaches them, which follows the
# placement stitch, then each leaf's flip-flops from where the last one ended.
set new_chains {}
foreach order $chains {
  set leaves {}
  foreach inst $order {
    dict lappend leaves [lindex [clock_source $inst] 0] $inst
  }
  lassign [centre [lindex $order 0]] x y
  set new_order {}
  dict for {leaf members} $leaves {
    set walked [walk $members $x $y]
    lassign [centre [lindex $walked end]] x y
    set new_order [concat $new_order $walked]
  }

  # A first synchronizer stage may not end a chain
  set position [expr {[llength $new_order] - 1}]
  while {$position >= 0 && [first_stage [[lindex $new_order $position] getName]]} {
    incr position -1
  }
  set tail [lindex $new_order $position]
  set new_order [concat [lreplace $new_order $position $position] [list $tail]]
  lappend new_chains $new_order
}

# ----------------------------------------------------------------------------
# Relinking
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_relink_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

set emptied {}
set index 0
foreach order $new_chains {
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan_restitch.tcl: port buffers of chain $index are missing"
  }
  set in_net [[$in_buffer findITerm Y] getNet]

  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} { lappend emptied $old }
    $si disconnect
  }
  set out_input [$out_buffer findITerm A]
  lappend emptied [$out_input getNet]
  $out_input disconnect

  [[lindex $order 0] findITerm SI] connect $in_net
  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k] findITerm SI] connect [output_net [lindex $order [expr {$k - 1}]]]
  }
  $out_input connect [output_net [lindex $order end]]
  incr index
}

# Buffers that placement repair put in front of SI pins only are left
# without loads: remove them and their nets, up to the flip-flop.
set removed 0
set queue [lsort -unique $emptied]
while {[llength $queue]} {
  set next {}
  foreach net $queue {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} continue
    set input [[$source findITerm A] getNet]
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend next $input }
  }
  set queue [lsort -unique $next]
}
puts "Scan relink: buffers left without loads removed: $removed"

# ----------------------------------------------------------------------------
# Order files and report
# ----------------------------------------------------------------------------

file mkdir $::env(SCAN_TREE_DIR)
set summary [open $::env(SCAN_TREE_DIR)/chains.txt w]
puts $summary [format "%-6s %-9s %-12s %-12s %7s  %s" chain clock in out length last]
set index 0
foreach order $new_chains clock $chain_clocks {
  set file [open $::env(SCAN_TREE_DIR)/chain_$index.txt w]
  puts $file "# chain $index, $clock, scan_in\[$index\] to scan_out\[$index\], [llength $order] flip-flops, QN to SI, by clock leaf"
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
  close $file
  puts $summary [format "%-6d %-9s %-12s %-12s %7d  %s" $index $clock scan_in\[$index\] \
    scan_out\[$index\] [llength $order] [string map {\\ {}} [[lindex $order end] getName]]]
  incr index
}
close $summary

estimate_parasitics -placement
report_links "reordered by clock leaf" $new_chains $margin
