# ----------------------------------------------------------------------
# shift.sdc  Scan mode constraints, shift and capture
# ----------------------------------------------------------------------

# ======================================================================
# SCAN_CLK
# ======================================================================
create_clock -name SCAN_CLK -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold  0.050 [get_clocks SCAN_CLK]

# ======================================================================
# Mode
# ======================================================================
# Every clock mux selects core_clk and every reset net comes from rst_n,
# so all registers are on SCAN_CLK and no crossing exists. scan_en stays
# free, so both shift and capture cycles are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ======================================================================
# Scan and test pins
# ======================================================================
# The tester gets 40% of the period on each side. scan_en gets 30%, so
# that its tree to every scan flop and clock gate has 28 ns.
set_input_delay -clock SCAN_CLK -min  2.0 [get_ports {scan_in[*] test_mode}]
set_input_delay -clock SCAN_CLK -max 16.0 [get_ports {scan_in[*] test_mode}]
set_input_delay -clock SCAN_CLK -min  2.0 [get_ports scan_en]
set_input_delay -clock SCAN_CLK -max 12.0 [get_ports scan_en]
set_output_delay -clock SCAN_CLK -min  0.0 [get_ports {scan_out[*]}]
set_output_delay -clock SCAN_CLK -max 16.0 [get_ports {scan_out[*]}]

# ======================================================================
# Functional pins in capture
# ======================================================================
# The functional clock pins stop at the clock muxes in this mode and are
# listed only so that every input carries a budget.
set capture_inputs [get_ports {tdm*_bclk tdm*_fsync tdm*_data dsd_clk rst_n spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock SCAN_CLK -min  2.0 $capture_inputs
set_input_delay -clock SCAN_CLK -max 16.0 $capture_inputs

set capture_outputs [get_ports {dsd_data[*] spi_miso}]
set_output_delay -clock SCAN_CLK -min  0.0 $capture_outputs
set_output_delay -clock SCAN_CLK -max 16.0 $capture_outputs
