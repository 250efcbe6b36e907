# ----------------------------------------------------------------------------
# arrowroot_sch_850.toml
# Sign-off configuration of the base revision at 850 MHz
# ----------------------------------------------------------------------------

include = ["signoff/arrowroot_sch_850.limits.toml", "signoff/arrowroot_sch.common.toml"]
design  = "design_850.json"

# The flow's results; -D results=... judges another work area's
[vars]
results = "build/flow/results/asap7/arrowroot_sch/base"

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
