# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell clusters: mix, ties, clock and scan, and reach
# ----------------------------------------------------------------------------

# Reads a placed or routed database and checks the spare cells against the
# Design Plan, section 11:
#
#   * SPARE_COLUMNS x SPARE_ROWS clusters named spare_c<column>_r<row>_,
#     each with the SPARE_MIX logic spares, a TIELO, a TIEHI and a flop.
#   * Every logic spare input and the flop's D on the cluster's TIELO net;
#     no load on a logic spare's output.
#   * The flop's CLK reaches the clk_core port through buffers only (the
#     ungated tree), its SE reaches scan_en, and SI and QN are in a chain.
#   * Every register of the design within SPARE_REACH um (Manhattan) of a
#     cluster's centre.
#
# A bad input is an edit of the database in memory (CHECK_EDIT).

set db [ord::get_db]
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} { puts "FAIL $message" }
}

# The net behind a pin, through buffers, up to a port: the port's name,
# "gate" if a clock gate or other cell is in the way, or ""
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "gate" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Expected mix per cluster: master name and count
set mix {}
foreach {name count} $::env(SPARE_MIX) { dict set mix $name $count }
dict set mix $::env(SPARE_TIELO) 1
dict set mix $::env(SPARE_TIEHI) 1
dict set mix $::env(SPARE_FLOP) 1

set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_c\d+_r\d+)_} $name -> cluster]} continue
  dict lappend clusters $cluster $inst
}
set expected [expr {$::env(SPARE_COLUMNS) * $::env(SPARE_ROWS)}]
if {[dict size $clusters] != $expected} {
  fail "[dict size $clusters] spare clusters, expected $expected"
}

set centres {}
set cells 0
set area 0
dict for {cluster insts} $clusters {
  set found [dict create]
  set sum_x 0
  set sum_y 0
  set low [$block findNet ${cluster}_lo]
  if {$low eq "NULL"} {
    fail "$cluster has no net ${cluster}_lo"
    continue
  }
  set low_driver [$low getFirstOutput]
  if {$low_driver eq "NULL" || [[[$low_driver getInst] getMaster] getName] ne $::env(SPARE_TIELO)} {
    fail "${cluster}_lo is not driven by a $::env(SPARE_TIELO)"
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    dict incr found $master_name
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    if {$master_name in [list $::env(SPARE_TIELO) $::env(SPARE_TIEHI)]} continue

    if {$master_name eq $::env(SPARE_FLOP)} {
      if {[[$inst findITerm D] getNet] ne $low} {
        fail "[$inst getName]/D is not on ${cluster}_lo"
      }
      set clock [source_port [$inst findITerm CLK]]
      if {$clock ne "clk_core"} {
        fail "[$inst getName]/CLK does not reach clk_core through buffers only ($clock)"
      }
      if {[source_port [$inst findITerm SE]] ne "scan_en"} {
        fail "[$inst getName]/SE does not reach scan_en"
      }
      foreach pin {SI QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          fail "[$inst getName]/$pin is not in a scan chain"
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] ne $low} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not on ${cluster}_lo"
        }
      } elseif {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  dict for {name count} $mix {
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$have != $count} {
      fail "$cluster has $have $name, expected $count"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $mix $name]} { fail "$cluster has a $name, which the mix does not name" }
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Reach: every register of the design to its nearest cluster
set reach_limit [expr {$::env(SPARE_REACH) * $dbu}]
set worst 0
set worst_name ""
set registers 0
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr registers
  lassign [$inst getLocation] x y
  set best ""
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  if {$best eq ""} break
  lappend distances $best
  if {$best > $worst} {
    set worst $best
    set worst_name [$inst getName]
  }
}
if {$registers && [llength $centres]} {
  set sorted [lsort -integer $distances]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "REACH %d registers: nearest cluster at most %.1f um (%s), median %.1f um, limit %.1f um" \
    $registers [expr {double($worst) / $dbu}] [string map {\\ {}} $worst_name] \
    [expr {double($median) / $dbu}] $::env(SPARE_REACH)]
  if {$worst > $reach_limit} {
    fail [format "register %s is %.1f um from the nearest spare cluster, limit %.1f um" \
      [string map {\\ {}} $worst_name] [expr {double($worst) / $dbu}] $::env(SPARE_REACH)]
  }
} else {
  fail "no register or no cluster to measure the reach"
}

puts [format "SPARES %d clusters, %d cells, %.1f um2" [dict size $clusters] $cells \
  [expr {double($area) / $dbu / $dbu}]]
if {$failures} {
  puts "SPARE CELLS FAIL: $failures faults"
  exit 1
}
puts "SPARE CELLS PASS"
exit 0
