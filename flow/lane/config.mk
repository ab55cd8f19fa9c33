# ======================================================================
# config.mk   ORFS synthesis settings of the decoder lane
# ======================================================================

export PROJECT_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LANE_RTL_DIR  ?= $(PROJECT_ROOT)/rtl/lane

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export DESIGN_NAME        = dcmp_lane
export DESIGN_NICKNAME    = dcmp_lane
export PLATFORM           = asap7
export PLATFORM_DIR      ?= $(PROJECT_ROOT)/build/platform/asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(LANE_RTL_DIR)/*.sv))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dcmp_lane.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The stock corner is the fast one. Map against SS, where the lane must close.
export CORNER                 = WC

# LVT comes first, so it gives the flops and clock buffers. SLVT is kept
# for ABC's critical cones and counted against its 28% share after placement.
export ASAP7_USE_VT           = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at SS, and Yosys's own ABC pass
# before the flow's mapping only costs run time.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0

# Arrays are mapped to flops on reading, so that each flop keeps the name
# of its RTL word for the RTL proof.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/lane/synth_arrays.tcl
