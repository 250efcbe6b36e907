# ----------------------------------------------------------------------------
# grt_layer_rc.tcl
# Routing layer capacitance fitted to routed-wire extraction
# ----------------------------------------------------------------------------

# Sourced after the platform's setRC.tcl. Only per-layer estimates read it
# (estimate_parasitics -global_routing and the repairs that follow it). The
# wire RC that set_wire_rc has already set for placement and the clock tree
# is left as it was.

# Capacitance is setRC scaled to the extraction of the data nets on F13's
# 400 worst setup paths. Their long nets run in dense bundles with more
# coupling than the platform's average, while their global routes match the
# routed lengths and layers within 1%. Resistance stays at setRC, because
# the extracted ohm per um, lower on M2 to M4, made the estimated wire
# delays of those paths shorter than routed.

# Layer   resistance (kohm/um)   capacitance (fF/um)   scale on setRC
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.975E-01 ;# 1.070
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.764E-01 ;# 1.146
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.012E-01 ;# 1.062
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.968E-01 ;# 1.147
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.876E-01 ;# 1.065
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.976E-01 ;# 1.344
