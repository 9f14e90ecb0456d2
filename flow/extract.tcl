# ----------------------------------------------------------------------
# extract.tcl  Extracted parasitics of one stage's database
# ----------------------------------------------------------------------
# Writes STAGE.spef, STAGE_slow.spef and STAGE_fast.spef beside
# STAGE.odb, as sign-off extracts them. The database itself is not written again:
# extraction drops the router's patches.

source flow/setup.tcl
set stage $::env(STAGE)
read_libraries
read_db $build/$stage.odb
write_parasitics $build/$stage
