# ----------------------------------------------------------------------------
# arrowroot_sch_eco.toml
# Sign-off configuration of the ECO revision at 800 MHz
# ----------------------------------------------------------------------------

include = ["signoff/arrowroot_sch.limits.toml", "signoff/arrowroot_sch_eco.common.toml"]
design  = "build/eco/src/design.json"

# CORE_PERIOD_PS selects the grade in constraints/grade.tcl
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }
