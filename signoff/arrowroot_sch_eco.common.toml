# ----------------------------------------------------------------------------
# arrowroot_sch_eco.common.toml
# Sign-off settings shared by both grades of the ECO revision
# ----------------------------------------------------------------------------

# make eco-rtl writes the patched sources that the design names. The
# physical ECO writes its database as the flow variant eco, from the base
# revision's routed database.
[vars]
results = "build/flow/results/asap7/arrowroot_sch/eco"
base    = "build/flow/results/asap7/arrowroot_sch/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.v"]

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

# ----------------------------------------------------------------------------
# Physical ECO
# ----------------------------------------------------------------------------

# The ECO is a metal-only change on the spare-cell base (eco/eco_metal.tcl):
# the new enable gates are spare cells of the base, rewired in metal and
# vias. The base layers keep every cell, fill included, in its place, and
# the clock tree, ports, pins and outline are unchanged. layers is left out:
# a listed layer must keep every wire, and the ECO's detailed route moves
# neighbouring nets' wires too.
[frozen]
start = "$base/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# No cell is added, resized or moved. The frozen check's own figures
# (cells_added, cells_resized, cells_moved) cannot be goal names, so each
# goal takes the figure under a name of its own. The SLVT share is checked by the
# project's slvt-share on the ECO database, because the command reports no
# threshold mix.
[[goal]]
figure = "eco_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "eco_cells_resized"
value  = "cells_resized"
max    = 0

[[goal]]
figure = "eco_cells_moved"
value  = "cells_moved"
max    = 0
