# ----------------------------------------------------------------------------
# arrowroot_sch.toml
# Sign-off configuration of the base revision at 800 MHz
# ----------------------------------------------------------------------------

include = ["signoff/arrowroot_sch.limits.toml", "signoff/arrowroot_sch.common.toml"]
design  = "design.json"

# The flow's results; -D results=... judges another work area's
[vars]
results = "build/flow/results/asap7/arrowroot_sch/base"

# CORE_PERIOD_PS selects the grade in constraints/grade.tcl
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1250" }
