# ======================================================================
# config.mk   ORFS synthesis settings of the top level
# ======================================================================

export PROJECT_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_RTL_DIR   ?= $(PROJECT_ROOT)/rtl/top
export LANE_VIEWS    ?= $(PROJECT_ROOT)/build/dcmp/lane_views

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME        = dcmp
export DESIGN_NICKNAME    = dcmp
export PLATFORM           = asap7
export PLATFORM_DIR      ?= $(PROJECT_ROOT)/build/platform/asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dcmp.sdc

SRAM_NAMES                = fakeregfile_64x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS    = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The lane is a hardened block. Its RTL stays out, so that slang takes
# the Liberty cell with its ports and without the RTL's parameters.
export ADDITIONAL_LEFS   += $(LANE_VIEWS)/dcmp_lane.lef
export ADDITIONAL_LIBS   += $(LANE_VIEWS)/dcmp_lane_slow.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Map against SS, where the top must close
export CORNER                 = WC

# LVT gives the flops and clock buffers. The top's paths end at flops next
# to its ports and macros, so SLVT is left out of its 28% share for now.
export ASAP7_USE_VT           = LVT RVT

export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
