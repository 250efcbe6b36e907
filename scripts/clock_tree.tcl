# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock insertion delay and skew by mode and corner
# ----------------------------------------------------------------------------

# Limits in ps, in both modes. slew holds at every pin of the tree:
# buffers, gates, registers and SRAM clock pins (Design Plan, section 12.4).
set limits {
  clk_core  SS  mean  450
  clk_core  SS  skew  100
  clk_core  FF  skew   60
  clk_ctl   SS  mean  450
  clk_ctl   SS  skew   60
  clk_core  SS  slew  120
  clk_core  TT  slew  120
  clk_core  FF  slew  120
  clk_ctl   SS  slew  120
  clk_ctl   TT  slew  120
  clk_ctl   FF  slew  120
}

set clocks       {clk_core clk_ctl}
set modes        {func shift}
set corners      {SS TT FF}
set jobs         2
set time_limit   900
set print_limit  10

if {[info exists ::env(CHECK_MODES)]}   { set modes $::env(CHECK_MODES) }
if {[info exists ::env(CHECK_CORNERS)]} { set corners $::env(CHECK_CORNERS) }
if {[info exists ::env(CHECK_JOBS)]}    { set jobs $::env(CHECK_JOBS) }

set script [file normalize [info script]]

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Each mode and corner is timed in an openroad session of its own, so that
# no constraint or library of one leaks into another. This part starts the
# sessions, at most $jobs at a time, and collects their lines.
if {![info exists ::env(CHECK_CORNER)]} {
  puts "database  $::env(CHECK_DATABASE)"
  set queue {}
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner]
    }
  }
  if {![llength $queue]} {
    error "clock_tree.tcl: no mode or corner to check"
  }
  set sessions $queue
  set running 0
  set started [clock seconds]

  proc start_next {} {
    global queue running script time_limit output status
    if {![llength $queue]} return
    lassign [lindex $queue 0] mode corner
    set queue [lrange $queue 1 end]
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set channel [open |[list openroad -threads 1 -no_init -no_splash -exit $script 2>@1] r]
    fconfigure $channel -blocking 0 -buffering line
    set key "$mode $corner"
    set output($key) {}
    set status($key) running
    set timer [after [expr {$time_limit * 1000}] [list expire $channel $key]]
    fileevent $channel readable [list collect $channel $key $timer]
    incr running
  }

  proc collect {channel key timer} {
    global output status running done
    while {[gets $channel line] >= 0} {
      lappend output($key) $line
    }
    if {![eof $channel]} return
    after cancel $timer
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
      if {$status($key) eq "running"} { set status($key) failed }
    } elseif {$status($key) eq "running"} {
      set status($key) ok
    }
    incr running -1
    start_next
    if {!$running} { set done 1 }
  }

  # A session past the time limit is stopped and counts as a failure
  proc expire {channel key} {
    global status
    set status($key) "timed out"
    foreach id [pid $channel] {
      catch {exec kill $id}
    }
  }

  for {set k 0} {$k < $jobs} {incr k} {
    start_next
  }
  vwait done

  set failures 0
  foreach session $sessions {
    set key [join $session]
    set tables 0
    set faults 0
    foreach line $output($key) {
      if {[regexp {^CLOCK\s+\S+\s+\S+\s+\S+\s+sinks=} $line]} { incr tables }
      if {[regexp {^(CLOCK\s+\S+\s+\S+\s+\S+\s+sinks=|GATES |SLEW |SLEWPIN |FAIL |\S+\.tcl: )} $line]} {
        puts $line
      }
      if {[string match "FAIL *" $line]} { incr faults }
    }
    incr failures $faults

    # A session that stopped early or printed too little is a failure
    if {$status($key) eq "timed out" || $tables != [llength $clocks] ||
        ($status($key) eq "failed" && !$faults)} {
      incr failures
      puts "FAIL $key could not be timed ($status($key)), last lines:"
      foreach line [lrange $output($key) end-9 end] {
        puts "  $line"
      }
    }
  }

  set elapsed [expr {[clock seconds] - $started}]
  if {$failures} {
    puts "CLOCK TREE FAIL: $failures faults in [llength $sessions] sessions, $elapsed s"
    exit 1
  }
  puts "CLOCK TREE PASS: [llength $sessions] sessions of [llength $clocks] clocks, $elapsed s"
  exit 0
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set project [file dirname [file dirname $script]]
set sdc $project/constraints/$mode.sdc
if {![file exists $sdc]} {
  error "clock_tree.tcl: no constraints for mode $mode ($sdc)"
}
if {$corner ni {SS TT FF}} {
  error "clock_tree.tcl: corner $corner is none of SS, TT and FF"
}

# The SIMPLE libraries warn about timing groups on output pins, which the
# platform also suppresses
suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {L R SL} {
  foreach name [list \
      AO_${threshold}VT_${corner}_nldm_211120.lib.gz \
      INVBUF_${threshold}VT_${corner}_nldm_220122.lib.gz \
      OA_${threshold}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${threshold}VT_${corner}_nldm_220123.lib \
      SIMPLE_${threshold}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "clock_tree.tcl: $::env(CHECK_DATABASE) holds no block"
}

# Bad inputs are edits of the database in memory
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# The parasitics are read after the constraints because a port load set
# later is timed wrongly until the SPEF is read again
set spef [file rootname $::env(CHECK_DATABASE)].spef
if {![file exists $spef]} {
  error "clock_tree.tcl: no parasitics $spef beside the database"
}
set ::clock_tree_built 1
read_sdc $sdc

# With scan_en held at 1, OpenSTA disables the unconditional CLK to GCLK arc
# of the clock gates and keeps only their falling arc, so no gated register
# would see a rising edge. The constant is therefore moved from the port to
# the scan flip-flops' SE pins, which leaves the gates' SE pins free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] \
                         -filter "lib_pin_name == SE"]
}

set_propagated_clock [all_clocks]
read_spef $spef

set failures 0
proc fail {message} {
  global failures print_limit
  incr failures
  if {$failures <= $print_limit} {
    puts "FAIL $message"
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Walk each tree from its port
# ----------------------------------------------------------------------------

# Buffers, inverters and the dummy loads of the tree have one input, clock
# gates pass the clock on from GCLK, and registers and SRAMs end the walk.
# A clock reaching any other cell is a fault.
set tree_of {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$clock $mode $corner: port $clock is missing or unconnected"
    continue
  }
  set sinks {}
  set gates {}
  set pins {}
  set visited [dict create]
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1

    foreach iterm [$net getITerms] {
      set name [pin_name $iterm]
      lappend pins $name
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend sinks $name
        continue
      }
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          fail "$clock $mode $corner: clock reaches gate enable $name"
          continue
        }
        lappend gates $name
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        continue
      }
      if {[$master isSequential]} {
        lappend sinks $name
        continue
      }
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { incr inputs }
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {$inputs != 1} {
        fail "$clock $mode $corner: clock reaches logic at $name"
        continue
      }
      lappend nets {*}$outputs
    }
  }
  dict set tree_of $clock [list $sinks $gates $pins]
}

# Every register clock pin must be a sink of one of the trees
set reached [dict create]
dict for {clock tree} $tree_of {
  foreach name [lindex $tree 0] { dict set reached [string map {\\ {}} $name] 1 }
}
set missing {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $reached $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$mode $corner: [llength $missing] register clock pins are on neither clock tree,\
        [join [lrange $missing 0 2] {, }]"
}

# ----------------------------------------------------------------------------
# Arrival and slew
# ----------------------------------------------------------------------------

# The arrival of the rising edge is taken midway between the early and late
# analysis, which with the symmetric derates of the constraints is the
# nominal arrival. A sink reached inverted arrives half a period late and
# shows as skew.
proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {names what} {
  set times {}
  set missing {}
  set earliest ""
  set latest ""
  foreach name $names {
    set time [arrival $name]
    if {$time eq ""} {
      lappend missing [string map {\\ {}} $name]
      continue
    }
    if {![llength $times] || $time < $min} {
      set min $time
      set earliest [string map {\\ {}} $name]
    }
    if {![llength $times] || $time > $max} {
      set max $time
      set latest [string map {\\ {}} $name]
    }
    lappend times $time
  }
  if {[llength $missing]} {
    fail "$what: no rising clock edge at [llength $missing] of [llength $names] pins,\
          [join [lrange $missing 0 2] {, }]"
  }
  if {![llength $times]} {
    return {0 0 0 0 {} {}}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $min $mean $max $earliest $latest]
}

foreach clock $clocks {
  if {![dict exists $tree_of $clock]} continue
  lassign [dict get $tree_of $clock] sinks gates pins
  set what "$clock $mode $corner"
  if {![llength $sinks]} {
    fail "$what: the tree reaches no register or SRAM"
    continue
  }

  lassign [spread $sinks $what] timed min mean max earliest latest
  set skew [expr {$max - $min}]

  set worst 0.0
  set worst_pin ""
  set pin_slews {}
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    lappend pin_slews [list $name $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {[info exists ::env(CHECK_SLEW_LIST)]} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $pin_slews] 0 $::env(CHECK_SLEW_LIST)] {
      puts [format "SLEWPIN %-8s %s %6.1f %s" $clock $corner [lindex $entry 1] [string map {\\ {}} [lindex $entry 0]]]
    }
  }

  puts [format "CLOCK %-8s %-5s %s sinks=%-5d min=%5.1f mean=%5.1f max=%5.1f skew=%5.1f slew=%5.1f" \
          $clock $mode $corner [llength $sinks] $min $mean $max $skew $worst]
  if {[llength $gates]} {
    lassign [spread $gates $what] timed gate_min gate_mean gate_max
    puts [format "GATES %-8s %-5s %s gates=%-5d min=%5.1f mean=%5.1f max=%5.1f" \
            $clock $mode $corner [llength $gates] $gate_min $gate_mean $gate_max]
  }
  puts [format "SLEW  %-8s %-5s %s %5.1f ps at %s of %d tree pins" \
          $clock $mode $corner $worst [string map {\\ {}} $worst_pin] [llength $pins]]

  # Limits of this corner
  foreach {name at figure limit} $limits {
    if {$name ne $clock || $at ne $corner} continue
    if {$figure eq "mean" && $mean > $limit} {
      fail [format "%s mean %.1f ps is over the limit of %s ps" $what $mean $limit]
    }
    if {$figure eq "skew" && $skew > $limit} {
      fail [format "%s skew %.1f ps is over the limit of %s ps, earliest %s, latest %s" \
              $what $skew $limit $earliest $latest]
    }
    if {$figure eq "slew" && $worst > $limit} {
      set over 0
      foreach entry $pin_slews {
        if {[lindex $entry 1] > $limit} { incr over }
      }
      fail [format "%s slew %.1f ps at %s is over the limit of %s ps, %d tree pins over" \
              $what $worst [string map {\\ {}} $worst_pin] $limit $over]
    }
  }
}

if {$failures} {
  puts "SESSION $mode $corner FAIL: $failures faults"
  exit 1
}
puts "SESSION $mode $corner PASS"
