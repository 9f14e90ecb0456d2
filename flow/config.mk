# ----------------------------------------------------------------------
# config.mk  ORFS synthesis settings for leyburn_chip
# ----------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ======================================================================
# Design
# ======================================================================
export DESIGN_NAME     = leyburn_chip
export DESIGN_NICKNAME = leyburn
export PLATFORM        = ihp-sg13g2

# The file list is design.json's when it exists, else every unit under
# rtl/ with the package first. RTL_FILES on the command line wins.
ifeq ($(RTL_FILES),)
  ifneq ($(wildcard $(PROJECT_ROOT)/design.json),)
    RTL_FILES := $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))')
    RTL_FILES := $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
  else
    RTL_FILES := $(PROJECT_ROOT)/rtl/leyburn_pkg.sv $(filter-out %/leyburn_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
  endif
endif
export VERILOG_FILES      = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# INTEGRATOR_WIDTH is left to its default in rtl/leyburn_pkg.sv. No
# parameter is overridden here.

# ======================================================================
# Macros and pads
# ======================================================================
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef) \
                         $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export CORNERS        = slow fast

# ABC maps against the slow corner, where the engine update must close.
export LIB_FILES = $(SLOW_LIB_FILES)

# Pad cells are instantiated only. ABC would otherwise take input pads
# as buffers.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

# ======================================================================
# Synthesis
# ======================================================================
# Yosys's generic abc pass, run before the Liberty mapping, turns the
# Kogge-Stone adders into ripple chains (the MAC accumulator read 13.4 ns).
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL     = 0
