# ----------------------------------------------------------------------------
# arrowroot_sch_eco_850.toml
# Sign-off configuration of the ECO revision at 850 MHz
# ----------------------------------------------------------------------------

include = ["signoff/arrowroot_sch_850.limits.toml", "signoff/arrowroot_sch_eco.common.toml"]
design  = "build/eco/src/design_850.json"

# CORE_PERIOD_PS selects the grade in constraints/grade.tcl
# The functional mode clocks clk_ctl at the period that the testbench
# applies at this grade (constraints/control_850.sdc)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/control_850.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1176" }
