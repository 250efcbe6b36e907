# ----------------------------------------------------------------------------
# eco_cones.tcl
# Fan-in cones of the changed pins in the patched netlist
# ----------------------------------------------------------------------------

# Run as the flow variant eco, whose results hold the patched netlist. The
# cones end at registers, macros and ports, whose names the routed base
# shares. Buffers are passed through, because the base has its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cone walk
# ----------------------------------------------------------------------------

set ::cone_lines {}
set ::cone_nets  [dict create]
set ::cone_cells [dict create]
set ::net_count  0
set ::buffer_masters [dict create]

proc is_buffer {master} {
  set name [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}

# Cone net name of a netlist net, with its driver and fan-in written out
proc cone_net {net} {
  set name [$net getName]
  if {[dict exists $::cone_nets $name]} {
    return [dict get $::cone_nets $name]
  }

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set cone eco_net_[incr ::net_count]
      dict set ::cone_nets $name $cone
      lappend ::cone_lines "net $cone port [$bterm getName]"
      return $cone
    }
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco_cones.tcl: net $name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]

  if {[is_buffer $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set cone [cone_net [$iterm getNet]]
        dict set ::cone_nets $name $cone
        return $cone
      }
    }
  }

  set cone eco_net_[incr ::net_count]
  dict set ::cone_nets $name $cone

  if {[$master isSequential] || [$master getType] eq "BLOCK"} {
    lappend ::cone_lines "net $cone leaf [$inst getName] $pin"
    return $cone
  }

  # A gate, copied once with all its inputs
  set inst_name [$inst getName]
  if {![dict exists $::cone_cells $inst_name]} {
    set cell eco_cell_[expr {[dict size $::cone_cells] + 1}]
    dict set ::cone_cells $inst_name $cell
    lappend ::cone_lines "cell $cell [$master getName] $inst_name"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[$iterm getNet] eq "NULL"} {
        error "eco_cones.tcl: input [[$iterm getMTerm] getName] of $inst_name is open"
      }
      lappend ::cone_lines "pin $cell [[$iterm getMTerm] getName] [cone_net [$iterm getNet]]"
    }
  }
  lappend ::cone_lines "net $cone cell [dict get $::cone_cells $inst_name] $pin"
  return $cone
}

# ----------------------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------------------

# Split on blanks alone, so that escaped brackets in a name stay as they are
set targets [regexp -all -inline {\S+} $::env(ECO_PINS)]
foreach target $targets {
  set inst_name [string range $target 0 [expr {[string last / $target] - 1}]]
  set pin [string range $target [expr {[string last / $target] + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco_cones.tcl: the patched netlist has no pin $target"
  }
  set net [[$inst findITerm $pin] getNet]
  lappend ::cone_lines "load $inst_name $pin [cone_net $net]"
}

set out [open $::env(RESULTS_DIR)/eco_cones.txt w]
puts $out "# Cones of $targets in $::env(RESULTS_DIR)/1_2_yosys.v"
foreach line $::cone_lines {
  puts $out $line
}
close $out

puts "ECO cones: [dict size $::cone_cells] gates for [llength $targets] pins"
foreach line $::cone_lines {
  puts "  $line"
}
