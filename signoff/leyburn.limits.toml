# Leyburn-DSD: the specification's limits for the chip level (leyburn)

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 logic cells

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # power on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                 # a filled chip

[timing]
max_delay_ns = 5.0             # Gray pointer buses and SPI pins to their first flop

# Clocks in functional mode
[[timing.clock]]
name = ["CORE_CLK"]
modes = ["func"]
period_ns = 7.299              # 137 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["BCLK0", "BCLK1", "BCLK2", "BCLK3"]
modes = ["func"]
period_ns = 40.69              # 24.576 MHz
uncertainty_ns = [0.05, 1.221] # 3% of the period

[[timing.clock]]
name = ["DSD_CLK"]
modes = ["func"]
period_ns = 81.38              # 12.288 MHz, which covers 64x
uncertainty_ns = [0.05, 2.442] # 3% of the period

# Scan shift: every domain on one test clock from the core_clk pad
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]   # 3% of the period

# TDM inputs: launched on BCLK rising, captured on the next rising edge
[[timing.port]]
name = ["tdm*_fsync", "tdm*_data"]
modes = ["func"]
input_ns = [2.0, 18.0]
against = "pin"

# DSD outputs: launched on DSD_CLK rising, captured by the DAC on the next rising edge
[[timing.port]]
name = ["dsd_data"]
modes = ["func"]
output_ns = [-3.0, 36.0]       # 3 ns hold at the DAC
load_ff = 10000.0              # 10 pF
against = "pin"

# Throughput: 256x on the 48 kHz family, all sixteen channels
[[goal]]
figure = "bench_underruns"
max = 0

[[goal]]
figure = "bench_load_pct"
max = 75

# Outline fixed at RTL freeze: 2,556 um square die from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6533136
