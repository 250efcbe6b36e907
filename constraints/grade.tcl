# ----------------------------------------------------------------------------
# grade.tcl
# Core period and port budgets of each speed grade
# ----------------------------------------------------------------------------

# Sourced by func.sdc and shift.sdc. CORE_PERIOD_PS selects the grade:
# 1250 for 800 MHz, the requirements' figures, and 1176 for 850 MHz. The
# crossbar, line cards and cell buffer run on the same clock in either part,
# so each core port budget is the 800 MHz figure scaled by the period and
# rounded to 1 ps.
set core_period 1250
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
}
if {![string is integer -strict $core_period] || $core_period < 1000 || $core_period > 1250} {
  error "grade.tcl: CORE_PERIOD_PS $core_period is not a core period in ps"
}

proc core_budget {budget_800} {
  return [expr {round($budget_800 * $::core_period / 1250.0)}]
}

# Port budgets, ps
set arrival_budget      [core_budget 560]
set status_budget       [core_budget 440]
set bus_budget          [core_budget 625]
set configuration_budget [core_budget 680]
set departure_budget    [core_budget 560]
set credit_budget       [core_budget 500]

# Half a core period for the scan ports of chains 0 to 7 in functional mode
set scan_budget [expr {round($core_period / 2.0)}]

# Every reset and crossing bound is one core period of the grade, in both
# modes, since the specification's limit on the longest set_max_delay holds
# in every mode.
set crossing_bound $core_period
