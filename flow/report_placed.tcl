# ----------------------------------------------------------------------------
# report_placed.tcl
# Placed timing, area and threshold mix at the slow corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one, so the worst
# over both corners is reported for each.
puts "== setup"
report_worst_slack -max
report_tns -max
puts "== hold"
report_worst_slack -min
report_tns -min

puts "== five worst setup paths, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1

puts "== worst setup endpoints, slow corner"
report_checks -scenes slow -path_delay max -format end -group_path_count 10

puts "== worst hold endpoints, fast corner"
report_checks -scenes fast -path_delay min -format end -group_path_count 10

# ----------------------------------------------------------------------------
# Area and thresholds
# ----------------------------------------------------------------------------

set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
    dict incr counts $threshold
    incr cells
  }
}
dict for {threshold count} $counts {
  puts [format "threshold %-3s %7d instances  %5.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}
report_design_area
