# ----------------------------------------------------------------------------
# connect_supplies.tcl
# Supply pins of cells added by repair
# ----------------------------------------------------------------------------

# Buffers from repair and placement come without supply connections, which
# the grid and sign-off checks need on every cell.
global_connect
