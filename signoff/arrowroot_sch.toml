# ----------------------------------------------------------------------------
# arrowroot_sch.toml
# Sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/arrowroot_sch.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/arrowroot_sch/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/arrowroot_sch/base/6_final.odb"
gds   = "build/flow/results/asap7/arrowroot_sch/base/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan ports stand in the RTL with scan_out tied low; the chains are stitched
# after placement, so the functional mode is compared with scan_en held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
