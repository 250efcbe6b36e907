# ----------------------------------------------------------------------------
# route_fill.tcl
# Filler cells ahead of detailed routing
# ----------------------------------------------------------------------------

# Fillers go in before the router, so that it routes around them. Added
# after routing, a cell with metal can break spacing to a wire. Decaps are
# left out, because their first-metal shapes crowd pin access beside the
# SRAMs.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
global_connect
