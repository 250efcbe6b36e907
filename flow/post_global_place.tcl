# ----------------------------------------------------------------------------
# post_global_place.tcl
# After global placement: spare cells, then the scan chains
# ----------------------------------------------------------------------------

# The spare flip-flops are created first, so that the stitching by location
# puts them in the clk_core chains with the others.
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
