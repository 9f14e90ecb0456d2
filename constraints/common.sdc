# ----------------------------------------------------------------------
# common.sdc  Environment and design rules shared by both modes
# ----------------------------------------------------------------------

# ======================================================================
# Board drivers and loads
# ======================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {dsd_data[*]}]
set_load  5.0 [get_ports {spi_miso scan_out[*]}]

# ======================================================================
# On-chip variation
# ======================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ======================================================================
# Design rules
# ======================================================================
set_max_fanout     8   [current_design]
set_max_transition 1.5 [current_design]
