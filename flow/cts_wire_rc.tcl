# ----------------------------------------------------------------------------
# cts_wire_rc.tcl
# Wire parasitics for the clock tree and later stages
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which oversizes the tree.
# The trunk is routed on M4 and above, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
