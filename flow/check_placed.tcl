# ----------------------------------------------------------------------------
# check_placed.tcl
# Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints in each mode
# ----------------------------------------------------------------------------

foreach mode {func shift} {
  sta::clear_sta

  # Every warning while reading counts, since a pattern that matches nothing
  # only warns.
  utl::teeStringBegin
  if {[catch {read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc} message]} {
    lappend failures "$mode: reading the constraints failed: $message"
  }
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*not found*} $line]} {
      lappend failures "$mode: $line"
    }
  }

  # With scan enable held high, OpenSTA passes no clock through the clock
  # gates, so the gated registers are untimed in shift mode. Endpoints are
  # therefore judged in functional mode only.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
    if {$mode eq "func"} {
      lappend failures "$mode: $count unconstrained endpoints"
    } else {
      puts "note: $mode: $count endpoints behind clock gates are not judged"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site and row grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, not 12"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supply > 10} {
  lappend failures "[expr {$open_supply - 10}] more supply pins are not on a supply net"
}
# Cells must sit on their rows to touch the followpins, so a globally
# placed database is legalized in this session first. Nothing is saved.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  detailed_placement
}
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net_name} message]
  set text [utl::teeStringEnd]
  if {$status || [string match {*WARNING*} $text] || [string match {*ERROR*} $text]} {
    lappend failures "$net_name grid: [string trim "$message $text"]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: constraints, macros and supplies pass"
