# ----------------------------------------------------------------------------
# bus_stages.tcl
# Register stages and placement of the pass-through bus
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "bus_stages.tcl: $::env(CHECK_DATABASE) holds no block"
}

# Bad inputs are edits of the database in memory
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set tolerance   0.10
set print_limit 10
set failures    0

proc fail {message} {
  global failures print_limit
  incr failures
  if {$failures <= $print_limit} {
    puts "FAIL $message"
  }
}

# Name of a load for messages
proc describe {kind object pin} {
  if {$kind eq "port"} {
    return "port $object"
  }
  return "$kind [string map {\\ {}} [$object getName]]/$pin"
}

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Forward trace to the next registers
# ----------------------------------------------------------------------------

# Loads reached from a net through combinational cells. With "repeaters"
# only cells of one input (buffers and inverters) are passed, since an SDFH
# has only QN and each data stage needs an inverter. Scan inputs and scan
# outputs are not loads of the bus. Returns a list of {kind instance-or-port pin}.
proc trace {net passable} {
  set found {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getType] eq "BLOCK"} {
        lappend found [list macro $inst $pin]
        continue
      }
      if {[$master isSequential]} {
        if {$pin ne "SI"} {
          lappend found [list [expr {[string match ICG* [$master getName]] ? "gate" : "flop"}] \
                           $inst $pin]
        }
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
      if {$passable eq "repeaters" && $inputs != 1} {
        lappend found [list logic $inst $pin]
        continue
      }
      lappend queue {*}$outputs
    }
  }
  return $found
}

# Register that a stage loads, and what else the trace reached
proc next_stage {net passable allow_gates what} {
  set flops {}
  foreach load [trace $net $passable] {
    lassign $load kind object pin
    if {$kind eq "flop" && $pin eq "D"} {
      lappend flops $object
    } elseif {$kind eq "gate" && $pin eq "ENA" && $allow_gates} {
      continue
    } else {
      fail "$what reaches [describe $kind $object $pin]"
    }
  }
  if {[llength $flops] != 1} {
    fail "$what loads [llength $flops] flip-flops, not one"
    return ""
  }
  return [lindex $flops 0]
}

# Output ports that a stage drives
proc out_ports {net passable what} {
  set ports {}
  foreach load [trace $net $passable] {
    lassign $load kind object pin
    if {$kind eq "port"} {
      lappend ports $object
    } else {
      fail "$what reaches [describe $kind $object $pin]"
    }
  }
  return $ports
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Stages of every bus bit
# ----------------------------------------------------------------------------

# The valid bit also feeds the clock-gate enables and carries the reset
# gating, so it may pass any logic, but still exactly one register per stage.
set bits {}
for {set k 0} {$k < 512} {incr k} {
  lappend bits [list "bus_in_data\[$k\]" "bus_out_data\[$k\]" repeaters 0]
}
lappend bits [list bus_in_valid bus_out_valid logic 1]

set stage1 {}
set stage2 {}
foreach bit $bits {
  lassign $bit in_name out_name passable allow_gates
  set bterm [$block findBTerm $in_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "port $in_name is missing or unconnected"
    continue
  }
  set first [next_stage [$bterm getNet] $passable $allow_gates "port $in_name"]
  if {$first eq ""} continue
  set second [next_stage [output_net $first] $passable $allow_gates \
                "stage 1 of $in_name ([plain $first])"]
  if {$second eq ""} continue
  set ports [out_ports [output_net $second] $passable "stage 2 of $in_name ([plain $second])"]
  if {$ports ne [list $out_name]} {
    fail "stage 2 of $in_name ([plain $second]) drives {$ports}, not $out_name"
    continue
  }
  lappend stage1 $first
  lappend stage2 $second
}

set registers [concat $stage1 $stage2]
if {[llength [lsort -unique $registers]] != [llength $registers]} {
  fail "a register serves more than one stage or bit"
}

# ----------------------------------------------------------------------------
# Placement of the stages
# ----------------------------------------------------------------------------

set dbu [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {double([$core xMax] - [$core xMin])}]

puts "database  $::env(CHECK_DATABASE)"
puts [format "core width %.2f um, tolerance +-%.2f of the width" [expr {$width / $dbu}] $tolerance]
puts [format "%-7s %9s %9s %9s %10s %8s %8s %7s" \
        stage registers "min x um" "max x um" "mean x um" fraction target result]
foreach {stage names target} [list 1 $stage1 [expr {1.0 / 3}] 2 $stage2 [expr {2.0 / 3}]] {
  if {![llength $names]} {
    fail "stage $stage has no registers"
    continue
  }
  set sum 0.0
  set low $width
  set high 0.0
  foreach inst $names {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set sum [expr {$sum + $x}]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }
  set mean [expr {$sum / [llength $names]}]
  set fraction [expr {$mean / $width}]
  set result [expr {abs($fraction - $target) <= $tolerance ? "ok" : "off"}]
  puts [format "%-7s %9d %9.2f %9.2f %10.2f %8.3f %8.3f %7s" $stage [llength $names] \
          [expr {$low / $dbu}] [expr {$high / $dbu}] [expr {$mean / $dbu}] $fraction $target $result]
  if {$result ne "ok"} {
    fail [format "stage %d lies at %.3f of the core width, not %.3f +-%.2f" $stage $fraction $target $tolerance]
  }
}

if {[llength $stage1] != 513 || [llength $stage2] != 513} {
  fail "[llength $stage1] bits of 513 cross with two stages"
}
if {$failures} {
  puts "BUS STAGES FAIL: $failures faults"
  exit 1
}
puts "BUS STAGES PASS: 513 bits, two register stages each"
