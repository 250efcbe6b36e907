# ----------------------------------------------------------------------------
# arrowroot_sch.common.toml
# Sign-off settings shared by both grades of the base revision
# ----------------------------------------------------------------------------

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan ports stand in the RTL with scan_out tied low; the chains are stitched
# after placement, so the functional mode is compared with scan_en held low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dep_desc[26]",
          "dep_desc[27]",
          "dep_desc[36]",
          "dep_desc[37]",
          "dep_desc[64]",
          "dep_desc[65]",
          "dep_desc[74]",
          "dep_desc[75]",
          "dep_desc[102]",
          "dep_desc[103]",
          "dep_desc[112]",
          "dep_desc[113]",
          "dep_desc[140]",
          "dep_desc[141]",
          "dep_desc[150]",
          "dep_desc[151]"]
reason = "departure lane g carries only cells that passed the lane and group checks, so its descriptors' lane-group field [27:26] and the top two bits [37:36] of the input port always equal g, and synthesis keeps no register for them"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.stage1"]
modes  = ["func"]
reason = "assertion and release both pass the two-stage reset synchronizer of clk_core, whose output resets the domain synchronously"

[[crossing]]
scheme = "reset"
from   = ["rst_ctl_n"]
to     = ["u_reset_ctl.stage1"]
modes  = ["func"]
reason = "assertion and release both pass the two-stage reset synchronizer of clk_ctl, whose output resets the domain synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl_port.state[0]", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge of the control port, each a single register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl_port.address", "u_ctl_port.write", "u_ctl_port.write_data"]
reason = "loaded with the request a clk_ctl cycle before the crossing request rises, held until the port is idle again and through a control reset, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "held by the core from before the acknowledge rises until the request falls, and taken by the control side only on the synchronized acknowledge"
