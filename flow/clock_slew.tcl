# ----------------------------------------------------------------------------
# clock_slew.tcl
# Clock net drivers upsized to the tree transition limit
# ----------------------------------------------------------------------------

# Every pin of both clock trees must see at most CLOCK_TREE_SLEW_LIMIT ps of
# transition at SS (Design Plan, section 12.4). A net over it has its
# driver moved to the next larger buffer or clock gate of the same flavour;
# the caller legalizes the resized cells and routes their nets again. A
# larger driver also loads its own input net more, so each round looks at
# the whole tree again.

namespace eval clock_slew {
  variable ladders {
    {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
    {BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
}

# Nets of the tree from a clock port: through single-input cells and the
# GCLK of clock gates, ending at registers and macros
proc clock_slew::tree_nets {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_slew.tcl: no clock port $port_name"
  }
  set tree {}
  set visited [dict create]
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend nets $output }
        }
        continue
      }
      if {[$master isSequential]} continue
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { incr inputs }
      }
      if {$inputs != 1} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $tree
}

# Worst transition over a net's pins, ps
proc clock_slew::net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Next larger master of the same flavour, or ""
proc clock_slew::larger {master_name} {
  variable ladders
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> footprint suffix]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $footprint]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      set master [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]$suffix]
      if {$master ne "NULL"} { return [$master getName] }
    }
  }
  return ""
}

# Upsizes drivers until every tree pin is within the limit; returns the
# resized instances
proc clock_slew::repair {limit_ps {rounds 4} {ports {clk_core clk_ctl}}} {
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set over 0
    set changed 0
    foreach port $ports {
      foreach net [tree_nets $port] {
        set slew [net_slew $net]
        if {$slew <= $limit_ps} continue
        incr over
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set from [[$inst getMaster] getName]
        set to [larger $from]
        if {$to eq ""} {
          puts [format "Clock slew: %s %.1f ps, driver %s has no larger size" [$net getName] $slew $from]
          continue
        }
        replace_cell [get_cells [$inst getName]] $to
        dict set resized [$inst getName] $to
        incr changed
        puts [format "Clock slew: %s %.1f ps, %s %s -> %s" [$net getName] $slew [$inst getName] $from $to]
      }
    }
    puts "Clock slew round $round: $over nets over $limit_ps ps, $changed drivers upsized"
    if {!$changed} break
  }
  return [dict keys $resized]
}
