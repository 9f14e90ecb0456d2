# ----------------------------------------------------------------------
# finish.tcl  Final database, DEF, netlist and extracted parasitics
# ----------------------------------------------------------------------

source flow/setup.tcl
set source [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "route"}]
read_libraries
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints func

# The database and the DEF are written before extraction, which drops
# the router's patches.
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Extraction as sign-off's, with a view for each corner
write_parasitics $build/final
