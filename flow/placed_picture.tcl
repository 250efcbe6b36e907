# ----------------------------------------------------------------------------
# placed_picture.tcl
# Write the placed design as DEF for its picture
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_DATABASE)
write_def $::env(PICTURE_DEF)
