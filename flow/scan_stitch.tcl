# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Nine scan chains stitched by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set pin [[$input getMTerm] getName]
      if {$pin in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

# A first synchronizer stage may not end a chain, because its output
# would then reach a port without passing the second stage.
proc first_stage {name} {
  return [regexp {\.stage1(\[\d+\])?(\$.*)?$} [string map {\\ {}} $name]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set flops {clk_core {} clk_ctl {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Serpentine order over horizontal bands of ten rows
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Clock gate in front of a clock pin, through buffers, or none
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return [$source getName] }
    if {![string match BUF* $master]} break
    set net [[$source findITerm A] getNet]
  }
  return none
}

# Flip-flops of one clock gate stay together, so that after the tree most
# links join registers of one subtree. Groups follow the serpentine by
# their centre, and each group is a serpentine of its own.
proc gate_groups {entries band} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [clock_gate [lindex $entry 0]] $entry
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    lappend centres [list $gate [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  foreach gate [serpentine $centres $band] {
    set order [concat $order [serpentine [dict get $groups $gate] $band]]
  }
  puts "Scan order: [dict size $groups] clock-gate groups"
  return $order
}

# Eight balanced chains on clk_core and one on clk_ctl
set core_order [gate_groups [dict get $flops clk_core] $band]
set total [llength $core_order]
set chains {}
for {set k 0} {$k < 8} {incr k} {
  set first [expr {$k * $total / 8}]
  set last [expr {($k + 1) * $total / 8 - 1}]
  lappend chains [list clk_core [lrange $core_order $first $last]]
}
lappend chains [list clk_ctl [serpentine [dict get $flops clk_ctl] $band]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set buffer_in A
set buffer_out Y

# Port buffer placed at its pin, so that the scan ports are buffered like
# every other port
proc port_buffer {master bterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

file mkdir $::env(SCAN_CHAIN_DIR)
set summary [open $::env(SCAN_CHAIN_DIR)/chains.txt w]
puts $summary [format "%-6s %-9s %-12s %-12s %7s  %s" chain clock in out length last]

set index 0
foreach chain $chains {
  lassign $chain clock order
  if {![llength $order]} {
    error "scan_stitch.tcl: chain $index on $clock is empty"
  }

  # Move a first synchronizer stage away from the end
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [first_stage [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch.tcl: chain $index holds only first synchronizer stages"
  }
  set tail [lindex $order $position]
  set order [concat [lreplace $order $position $position] [list $tail]]

  # Scan input through its port buffer to the first SI
  set scan_in [$block findBTerm scan_in\[$index\]]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $in_net
  }
  set buffer [port_buffer $buffer_master $scan_in scan_in_buffer_$index]
  [$buffer findITerm $buffer_in] connect $in_net
  set net [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm $buffer_out] connect $net
  [[lindex $order 0] findITerm SI] connect $net

  # QN of each flip-flop to SI of the next
  for {set k 1} {$k < [llength $order]} {incr k} {
    set net [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${index}_$k]
      [[lindex $order [expr {$k - 1}]] findITerm QN] connect $net
    }
    [[lindex $order $k] findITerm SI] connect $net
  }

  # Last QN through a port buffer to the scan output, in place of the
  # constant that the RTL drives there
  set scan_out [$block findBTerm scan_out\[$index\]]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set loads [$old_net getITerms]
    if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $loads 0] getInst]
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  set last [lindex $order end]
  set net [[$last findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_link_${index}_end]
    [$last findITerm QN] connect $net
  }
  set buffer [port_buffer $buffer_master $scan_out scan_out_buffer_$index]
  [$buffer findITerm $buffer_in] connect $net
  set out_net [$block findNet scan_out\[$index\]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$index\]]
  }
  [$buffer findITerm $buffer_out] connect $out_net
  $scan_out connect $out_net

  # Order from scan input to scan output
  set file [open $::env(SCAN_CHAIN_DIR)/chain_$index.txt w]
  puts $file "# chain $index, $clock, scan_in\[$index\] to scan_out\[$index\], [llength $order] flip-flops, QN to SI"
  foreach inst $order {
    puts $file [string map {\\ {}} [$inst getName]]
  }
  close $file
  puts $summary [format "%-6d %-9s %-12s %-12s %7d  %s" $index $clock scan_in\[$index\] \
    scan_out\[$index\] [llength $order] [string map {\\ {}} [$last getName]]]
  incr index
}
close $summary

# Supplies of the new port buffers and of those added with placement
global_connect

puts "Scan chains: [llength $chains] stitched, order in $::env(SCAN_CHAIN_DIR)"
