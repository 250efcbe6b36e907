# ----------------------------------------------------------------------------
# cts_balance.tcl
# Clock-gate subtrees balanced against the registers of the free tree
# ----------------------------------------------------------------------------

# Sourced by cts_repair.tcl once the tree is built, before repair. The tree
# builder balances the 82 gated subtrees against the free registers with
# delay buffers from its own delay model: in run F9 the gated registers'
# mean arrivals at SS ran from 364 to 480 ps around a free-register mean of
# 425 ps (140.7 ps of skew at sign-off), and the latest gates sat behind
# five of its delay buffers. Here those buffers (delaybuf_*) are taken out,
# and every group of registers is measured with the flow's own parasitics:
# the free registers, whose group starts at the top buffer of their tree
# on the root net, and the registers of each gate, whose group starts at
# the gate's CLK pin.
#
# The target is the free registers' mean, or later where a gate's
# registers cannot come earlier: a gate later than the target is tapped
# at the earliest point of the free tree within CTS_BALANCE_DISTANCE, and
# the target is the latest mean that such taps allow. Every group then gets
# a chain of buffers in front of its start pin, at that pin, so that its
# registers' mean meets the target. A chain changes only its own group's
# arrival, so the rounds after the first change chains only.
#
# Settings (environment):
#   CTS_BALANCE_BUFFER     master of the chain buffers
#   CTS_BALANCE_TOLERANCE  ps a group's mean may differ from the target
#   CTS_BALANCE_STEP       ps of one chain buffer, before it is measured
#   CTS_BALANCE_DISTANCE   um from a late gate to the point of a new tap

namespace eval cts_balance {
  variable block [ord::get_db_block]
  variable dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  variable master [[ord::get_db] findMaster $::env(CTS_BALANCE_BUFFER)]
  variable tolerance $::env(CTS_BALANCE_TOLERANCE)
  variable chain_count 0
  variable distance_limit [expr {$::env(CTS_BALANCE_DISTANCE) * $dbu}]
  if {$master eq "NULL"} {
    error "cts_balance.tcl: no master $::env(CTS_BALANCE_BUFFER)"
  }
}

# Latest arrival of the rising clock at a pin, in ps. With a slow and a fast
# corner loaded the latest is the slow corner's, where the skew limit binds.
proc cts_balance::arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "cts_balance.tcl: no clock arrival at $name"
  }
  return $value
}

proc cts_balance::is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc cts_balance::is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $master]}]
}

proc cts_balance::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc cts_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Free tree: the nets reached from the port through buffers and inverters.
# Returns a dict with the free tree's nets (net -> driving iterm or "port"),
# the gates' CLK iterms and the free registers' clock iterms.
proc cts_balance::walk {port_name} {
  variable block
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "cts_balance.tcl: port $port_name is missing or unconnected"
  }
  set nets [dict create]
  set gates {}
  set registers {}
  set queue [list [list [$port getNet] port]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list $net $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $iterm }
      } elseif {[is_register $master]} {
        lappend registers $iterm
      } elseif {![$master isBlock] && [llength [$inst getITerms]] > 0} {
        set output [output_iterm $inst]
        if {$output ne ""} {
          lappend queue [list [$output getNet] $output]
        }
      }
    }
  }
  return [dict create nets $nets gates $gates registers $registers]
}

# Registers below a gate, through its subtree's buffers
proc cts_balance::gate_registers {gate_inst} {
  set found {}
  set queue [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend found $iterm
      } elseif {![is_gate $master] && ![$master isBlock]} {
        set output [output_net $inst]
        if {$output ne ""} { lappend queue $output }
      }
    }
  }
  return $found
}

proc cts_balance::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
  return [expr {$sum / [llength $iterms]}]
}

proc cts_balance::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The chain in front of a start pin: buffers named cts_balance_<n>_<k>,
# from the tap to the pin
proc cts_balance::chain_of {pin} {
  set chain {}
  set iterm $pin
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match cts_balance_* [$inst getName]]} break
    set chain [linsert $chain 0 $inst]
    set iterm [$inst findITerm A]
  }
  return $chain
}

# The net in front of a start pin's chain
proc cts_balance::tap_of {pin} {
  set chain [chain_of $pin]
  if {[llength $chain]} {
    return [[[lindex $chain 0] findITerm A] getNet]
  }
  return [$pin getNet]
}

# Connect a start pin through count chain buffers to a tap net
proc cts_balance::connect {pin tap count} {
  variable block
  variable master
  variable chain_count
  foreach inst [chain_of $pin] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] <= 1 && ![llength [$out getBTerms]]} {
      odb::dbNet_destroy $out
    }
  }
  $pin disconnect
  lassign [centre [$pin getInst]] x y
  set input $tap
  incr chain_count
  for {set k 0} {$k < $count} {incr k} {
    set name cts_balance_${chain_count}_$k
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set input $net
  }
  $pin connect $input
}

# The tree builder's delay buffers out: each one's loads go to its input net
proc cts_balance::remove_delay_buffers {} {
  variable block
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "cts_balance.tcl: [$inst getName] is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

# Registers below a buffer of the free tree, and whether a gate is there
proc cts_balance::below_buffer {inst} {
  set registers {}
  set gated 0
  set nets {}
  set queue [list [output_net $inst]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq ""} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_gate $master]} {
        set gated 1
      } elseif {[is_register $master]} {
        lappend registers $iterm
      } elseif {![$master isBlock]} {
        lappend queue [output_net $load]
      }
    }
  }
  return [list $registers $gated $nets]
}

proc cts_balance::run {port_name rounds} {
  variable tolerance
  variable distance_limit
  variable dbu
  variable block

  puts "Clock balance $port_name: [remove_delay_buffers] delay buffers of the tree builder removed"

  # Root net: the port's net, past the buffers on the wire from the pin
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match *_root_buffer_* [$inst getName]]} break
    set net [output_net $inst]
  }

  # Groups: name, start pin, registers
  set groups {}
  set free_nets [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [below_buffer $inst] registers gated nets
    if {$gated || ![llength $registers]} continue
    foreach name $nets { dict set free_nets $name 1 }
    lappend groups [list "free registers below [$inst getName]" $iterm $registers 0]
  }
  if {![llength $groups]} {
    error "cts_balance.tcl: no free register tree on the root net [$net getName]"
  }
  set tree [walk $port_name]
  foreach clk [dict get $tree gates] {
    set gate [$clk getInst]
    set registers [gate_registers $gate]
    if {[llength $registers]} {
      lappend groups [list [$gate getName] $clk $registers 1]
    }
  }

  estimate_parasitics -placement
  set step $::env(CTS_BALANCE_STEP)

  # Target: the free registers' mean, or the earliest mean that the latest
  # gate can reach from a point of the free tree near it
  set free_sum 0.0
  set free_count 0
  foreach group $groups {
    lassign $group name pin registers is_gate
    if {$is_gate} continue
    foreach iterm $registers { set free_sum [expr {$free_sum + [arrival $iterm]}] }
    incr free_count [llength $registers]
  }
  set target [expr {$free_sum / $free_count}]
  puts [format "Clock balance %s: %d free registers at a mean of %.1f ps, %d gates" \
    $port_name $free_count $target [expr {[llength $groups] - 1}]]

  # Two passes: a gate that a new tap left late gets another one, from its
  # subtree delay as measured on the new tap
  set taps_moved 0
  for {set pass 0} {$pass < 2} {incr pass} {
    # Points for new taps: load pins of the tree's nets outside the free
    # registers' trees, whose chains would move them
    set points {}
    dict for {net_name entry} [dict get $tree nets] {
      lassign $entry tree_net driver
      if {$driver eq "port"} continue
      if {[dict exists $free_nets $net_name]} continue
      if {[string match cts_balance_* [[$driver getInst] getName]]} continue
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} continue
        lappend points [list $tree_net [arrival $iterm] {*}[centre $inst]]
      }
    }
    set earliest {}
    foreach group $groups {
      lassign $group name pin registers is_gate
      if {!$is_gate} continue
      set mean [mean_arrival $registers]
      if {$mean <= $target + $tolerance} continue
      set delay [expr {$mean - [arrival $pin]}]
      lassign [centre [$pin getInst]] x y
      set best ""
      foreach point $points {
        lassign $point point_net point_arrival px py
        if {abs($px - $x) + abs($py - $y) > $distance_limit} continue
        if {$best eq "" || $point_arrival < [lindex $best 1]} {
          set best [list $point_net $point_arrival]
        }
      }
      if {$best eq ""} continue
      dict set earliest $name [list {*}$best $delay $mean $x $y]
    }
    if {$pass == 0} {
    set late_target $target
    dict for {name entry} $earliest {
      lassign $entry point_net point_arrival delay mean x y
      set reach [expr {min($mean, $point_arrival + $delay)}]
      if {$reach > $late_target} { set late_target $reach }
    }
    if {$late_target > $target} {
      puts [format "Clock balance %s: target %.1f ps, set by the latest gate that a new tap reaches" \
        $port_name $late_target]
    }
    set target $late_target
    }

    # Gates still late against the target move to the latest point near them
    # from which they can meet it; the chains below set them exactly
    foreach group $groups {
      lassign $group name pin registers is_gate
      if {![dict exists $earliest $name]} continue
      lassign [dict get $earliest $name] point_net point_arrival delay mean x y
      if {$mean <= $target + $tolerance} continue
      if {[llength [chain_of $pin]]} continue
      set best ""
      foreach point $points {
        lassign $point candidate candidate_arrival px py
        if {abs($px - $x) + abs($py - $y) > $distance_limit} continue
        if {$candidate_arrival + $delay > $target + $tolerance / 2.0} continue
        if {$best eq "" || $candidate_arrival > [lindex $best 1]} {
          set best [list $candidate $candidate_arrival]
        }
      }
      if {$best eq ""} { set best [list $point_net $point_arrival] }
      lassign $best point_net point_arrival
      connect $pin $point_net 0
      incr taps_moved
      puts [format "  %-48s %+6.1f ps, tapped at %.1f ps" $name [expr {$mean - $target}] $point_arrival]
    }
    if {$taps_moved} { estimate_parasitics -placement }

    for {set round 0} {$round <= $rounds} {incr round} {
      set worst 0.0
      set changes {}
      set listing {}
      foreach group $groups {
        lassign $group name pin registers is_gate
        set mean [mean_arrival $registers]
        set error [expr {$mean - $target}]
        lappend listing [list $name $error]
        if {abs($error) > abs($worst)} { set worst $error }
        if {abs($error) > $tolerance} {
          lappend changes [list $name $pin $error]
        }
      }
      if {1} {
        foreach line [lsort -real -index 1 $listing] { puts [format "    %-48s %+6.1f ps" {*}$line] }
      }
      puts [format "  round %d: %d groups off by more than %.0f ps, worst %+.1f ps" \
        $round [llength $changes] $tolerance $worst]
      if {![llength $changes] || $round == $rounds} break

      set changed 0
      foreach change $changes {
        lassign $change name pin error
        set chain [chain_of $pin]
        set count [expr {max(0, [llength $chain] + round(-$error / $step))}]
        if {$count == [llength $chain]} continue
        connect $pin [tap_of $pin] $count
        incr changed
        puts [format "  %-48s %+6.1f ps, chain %d -> %d buffers" $name $error [llength $chain] $count]
      }
      if {!$changed} break
      estimate_parasitics -placement

      # Chain buffer delay from the chains now in place
      set sum 0.0
      set n 0
      foreach inst [$block getInsts] {
        if {![string match cts_balance_* [$inst getName]]} continue
        set sum [expr {$sum + [arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
        incr n
      }
      if {$n} { set step [expr {$sum / $n}] }
      puts [format "  chain buffer delay %.1f ps" $step]
    }
  }

  set chain_buffers 0
  foreach inst [$block getInsts] {
    if {[string match cts_balance_* [$inst getName]]} { incr chain_buffers }
  }
  puts [format "Clock balance %s: target %.1f ps, %d chain buffers (%.1f ps each), %d gates on a new tap" \
    $port_name $target $chain_buffers $step $taps_moved]
}
