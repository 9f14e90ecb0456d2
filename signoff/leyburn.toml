# ---------------------------------------------------------------------------
# leyburn.toml : sign-off configuration of the leyburn chip level
# ---------------------------------------------------------------------------

include = "signoff/leyburn.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Corners: the kit's, with the pad cells' Liberty beside the core cells
# ---------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Port budgets that the specification sets beside the locked ones
# ---------------------------------------------------------------------------

[[timing.port]]
name      = ["spi_miso", "scan_out*"]
modes     = ["func"]
output_ns = [-3.0, -3.0]
load_ff   = 5000.0

[[timing.port]]
name     = ["scan_in*", "scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.5, 2.0]

[[timing.port]]
name     = ["scan_in*", "test_mode", "tdm*_fsync", "tdm*_data", "tdm*_bclk", "dsd_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "rst_n"]
modes    = ["shift"]
input_ns = [2.0, 16.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name      = ["scan_out*", "spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 16.0]
load_ff   = 5000.0

[[timing.port]]
name      = ["dsd_data"]
modes     = ["shift"]
output_ns = [0.0, 16.0]
load_ff   = 10000.0

# Every input is driven from the board through a buffer of drive 4
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# Output pads drive the board's load, which lies above their Liberty limits
# and inside their tables' range
[[timing.macro_pin]]
name   = ["u_pad_dsd_data*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out*/pad"]
reason = "board loads of 5 pF and 10 pF exceed the output pads' Liberty capacitance limits but lie inside their delay tables"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis; scan_out is tied low in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the clock is low; added by the flow, each with its reset tied high"

# ---------------------------------------------------------------------------
# Extra bench runs
# ---------------------------------------------------------------------------

# The chip bench in design.json already holds the twelve runs allowed there
[[extra_bench]]
top       = "leyburn_tb"
files     = ["tb/leyburn_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=overflow", "+test=overflow_groups", "+test=overflow_return"]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n", "spi_mosi", "spi_sclk"]
reason = "SPI pins are asynchronous to the core and pass a two-flop synchronizer next to the pads"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_eb*.write_gray", "u_core.u_eb*.read_gray", "u_core.u_eb*.overflow_toggle",
          "u_core.u_output.write_gray", "u_core.u_output.write_pointer[4]", "u_core.u_output.read_gray",
          "u_core.u_output.frame_toggle", "u_core.u_output.underrun_toggle"]
reason = "Gray pointers of the elastic and output buffers and single-bit toggles, each bit into its own two-flop synchronizer; synthesis merges the top Gray bit with the equal binary pointer bit"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.output_release", "u_core.port_release"]
modes  = ["func"]
reason = "rst_n and the registered soft-reset requests reach only the reset synchronizers of each domain"

[[crossing]]
scheme = "static"
from   = ["u_core.dsd_mode_held"]
reason = "DSD mode is passed to the DSD domain only while the output side is in reset, so it is constant whenever that domain runs"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_output.storage"]
reason = "output buffer words are read in the DSD domain only once the synchronized write pointer shows them"

# ---------------------------------------------------------------------------
# Power goals of release 1.2, on the locked workload at the typical corner:
# the clock group at most 20.0 mW, and the whole chip at most 58.5 mW (the
# clock target, the rest of the chip as in release 1.1, and 0.5 mW for the
# hold buffers that repair on the new tree adds)
# ---------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 58.5

[[goal]]
figure = "clock_power_mw"
max    = 20.0
