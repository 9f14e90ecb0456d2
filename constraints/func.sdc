# ----------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# CORE_CLK
# ======================================================================
create_clock -name CORE_CLK -period 7.299 [get_ports core_clk]
set_clock_uncertainty -setup 0.220 [get_clocks CORE_CLK]
set_clock_uncertainty -hold  0.050 [get_clocks CORE_CLK]

# ======================================================================
# BCLK0 to BCLK3
# ======================================================================
foreach port {0 1 2 3} {
    create_clock -name BCLK$port -period 40.69 [get_ports tdm${port}_bclk]
    set_clock_uncertainty -setup 1.221 [get_clocks BCLK$port]
    set_clock_uncertainty -hold  0.050 [get_clocks BCLK$port]
}

# ======================================================================
# DSD_CLK
# ======================================================================
create_clock -name DSD_CLK -period 81.38 [get_ports dsd_clk]
set_clock_uncertainty -setup 2.442 [get_clocks DSD_CLK]
set_clock_uncertainty -hold  0.050 [get_clocks DSD_CLK]

# ======================================================================
# Mode
# ======================================================================
# The clock muxes pass the pad clocks and every reset comes from its own
# synchronizer, so no clock is created on a mux output in this mode.
set_case_analysis 0 [get_ports test_mode]

# The timer's clock network ignores the constant select and would carry
# CORE_CLK through each mux onto the BCLK and DSD_CLK registers. The
# test clock arc is cut, as test_mode = 0 already does for data.
set_disable_timing -from A1 -to X [get_cells {u_core.u_bclk*_mux.u_mux u_core.u_dsd_mux.u_mux}]

# Scan shift is off. The scan_en nets reach only scan flop selects and
# clock gate test enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ======================================================================
# TDM inputs
# ======================================================================
foreach port {0 1 2 3} {
    set inputs [get_ports [list tdm${port}_fsync tdm${port}_data]]
    set_input_delay -clock BCLK$port -min  2.0 $inputs
    set_input_delay -clock BCLK$port -max 18.0 $inputs
}

# ======================================================================
# DSD outputs
# ======================================================================
set_output_delay -clock DSD_CLK -min -3.0 [get_ports {dsd_data[*]}]
set_output_delay -clock DSD_CLK -max 36.0 [get_ports {dsd_data[*]}]

# ======================================================================
# SPI
# ======================================================================
# MISO changes at most 29.2 ns (four core cycles) after the SCLK falling
# edge and the host samples at least 50 ns after it. The pin holds its
# value for 3 ns after each core_clk edge at the pin and settles within
# 3 ns after the next one, which leaves the host 10.5 ns of setup at
# 10 MHz. The Out4mA pad into 5 pF alone takes about 5.3 ns at the slow
# corner, on top of the 2.6 ns clock tree.
set_output_delay -clock CORE_CLK -min -3.0 [get_ports spi_miso]
set_output_delay -clock CORE_CLK -max -3.0 [get_ports spi_miso]

# The SPI pins are sampled by two-flop synchronizers in core_clk. Their
# first stage is bounded instead of timed against a clock. The zero
# input delay only gives the bound a start, since a path without one is
# not timed.
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay -clock CORE_CLK 0.0 $spi_inputs
set_max_delay 5.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# ======================================================================
# Reset
# ======================================================================
# rst_n is asserted asynchronously and released through a reset
# synchronizer in each domain, so only its delay to those is bounded.
set_input_delay -clock CORE_CLK 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ======================================================================
# Test pins
# ======================================================================
# Held by case analysis here. The scan chains start and end on core_clk
# registers, so the chain ports are budgeted on CORE_CLK, and scan_out
# like spi_miso.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay -clock CORE_CLK -min 0.5 $test_inputs
set_input_delay -clock CORE_CLK -max 2.0 $test_inputs
set_output_delay -clock CORE_CLK -min -3.0 [get_ports {scan_out[*]}]
set_output_delay -clock CORE_CLK -max -3.0 [get_ports {scan_out[*]}]

# ======================================================================
# Clock domain crossings
# ======================================================================
# BCLKn, DSD_CLK and CORE_CLK are unrelated. Every crossing between them
# is a Gray pointer, a toggle or a FIFO word behind a synchronizer, or a
# setting that is static while its domain is in reset. Each is bounded to
# 5 ns from its launch register so that a synchronizer sees one change at
# a time, and hold is not checked because the capture edge is arbitrary.
foreach port {0 1 2 3} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks BCLK$port] -to [get_clocks CORE_CLK]
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks BCLK$port]
    set_false_path -hold -from [get_clocks BCLK$port] -to [get_clocks CORE_CLK]
    set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks BCLK$port]
}

# Output buffer words and write pointer to DSD_CLK, read pointer and
# frame toggle back to CORE_CLK, bounded for the same reason.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks DSD_CLK]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks DSD_CLK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks DSD_CLK]
set_false_path -hold -from [get_clocks DSD_CLK] -to [get_clocks CORE_CLK]
