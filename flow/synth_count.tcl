# ----------------------------------------------------------------------------
# synth_count.tcl
# Instance count per unit from a hierarchical mapping
# ----------------------------------------------------------------------------

yosys -import

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Mapping, with each unit kept
read_rtlil $::env(CANONICAL)
hierarchy -check -top arrowroot_sch
synth -top arrowroot_sch -noabc
dfflibmap {*}$lib_args {*}$dont_use_args
opt
abc -D 1250 {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Units at the top level
set units {}
foreach line [split [tee -q -s result.string select -list arrowroot_sch/c:*] "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  lappend units [string range $name [string length "arrowroot_sch/"] end]
}

# Flattened, every cell name starts with its unit's instance name
flatten
opt_clean -purge
set flops {}
foreach line [split [tee -q -s result.string select -list arrowroot_sch/t:*DFF*] "\n"] {
  dict set flops [string trim $line] 1
}
set cells {}
set registers {}
foreach line [split [tee -q -s result.string select -list arrowroot_sch/c:*] "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  set name [string range $line [string length "arrowroot_sch/"] end]
  regsub {^\$flatten\\} $name {} name
  set unit "top level"
  foreach candidate $units {
    if {[string first "$candidate." $name] == 0} {
      set unit $candidate
      break
    }
  }
  dict incr cells $unit
  if {[dict exists $flops $line]} {
    dict incr registers $unit
  }
}

set report [open synth_count.txt w]
puts $report [format "%-36s %8s %8s" unit cells flops]
set total 0
foreach unit [concat [lsort -dictionary $units] [list "top level"]] {
  if {![dict exists $cells $unit]} continue
  set count [dict get $cells $unit]
  set flop_count [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  incr total $count
  puts $report [format "%-36s %8d %8d" $unit $count $flop_count]
}
puts $report [format "%-36s %8d" total $total]
close $report
