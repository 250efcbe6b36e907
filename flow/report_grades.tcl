# ----------------------------------------------------------------------------
# report_grades.tcl
# Stage timing at both speed grades
# ----------------------------------------------------------------------------

# Sourced at the end of the stages after the clock tree. The flow closes the
# 850 MHz grade (CORE_PERIOD_PS of flow/config.mk). The constraints are read
# again at 1250 ps for the 800 MHz figures, then at the flow's period, so the
# session leaves as it came: clock tree built, clocks propagated and scan
# enable free, as every stage after the tree keeps it.
proc report_grades_line {stage period} {
  puts [format "Grade %-12s %4d ps: setup %7.1f ps  TNS %9.1f ps  failing %5d  hold %6.1f ps  failing %5d" \
    $stage $period [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}

proc report_grades_sdc {period} {
  set ::env(CORE_PERIOD_PS) $period
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

proc report_grades {stage} {
  set flow_period $::env(CORE_PERIOD_PS)
  report_grades_line $stage $flow_period
  report_grades_sdc 1250
  report_grades_line $stage 1250
  report_grades_sdc $flow_period
}
