# ======================================================================
# lane.mk   make rules of the decoder lane through placement
# ======================================================================

FLOW_HOME     ?= /opt/orfs/flow
PROJECT_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR     ?= $(PROJECT_ROOT)/build
PLATFORM_DIR  ?= $(BUILD_DIR)/platform/asap7
LANE_DIR      ?= $(BUILD_DIR)/dcmp_lane
LANE_RTL_DIR  ?= $(PROJECT_ROOT)/rtl/lane
NUM_CORES     ?= 4
OPENROAD      ?= openroad -exit -no_init -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
LANE_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk \
            PROJECT_ROOT=$(PROJECT_ROOT) \
            PLATFORM_DIR=$(PLATFORM_DIR) \
            LANE_RTL_DIR=$(LANE_RTL_DIR) \
            WORK_HOME=$(LANE_DIR) \
            FLOW_VARIANT=base \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(LANE_DONT_USE)"

LANE_RESULTS = $(LANE_DIR)/results/asap7/dcmp_lane/base

# Settings shared by the project's own stages
export PLATFORM_DIR
export FLOW_VTS        = L R SL
export MACRO_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export STAGE_SDC       = $(PROJECT_ROOT)/constraints/dcmp_lane.sdc
export STAGE_DIR       = $(LANE_DIR)
export COMMON_DIR      = $(PROJECT_ROOT)/flow/common

CHECK_SHAPES = $(PROJECT_ROOT)/scripts/check_macro_shapes

.PHONY: platform lane-synth lane-floorplan lane-place lane-check-floorplan

# ----------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------

platform: $(PLATFORM_DIR)/.made

$(PLATFORM_DIR)/.made: $(PROJECT_ROOT)/flow/common/make_platform.sh $(wildcard $(PROJECT_ROOT)/macros/*.v)
	$(PROJECT_ROOT)/flow/common/make_platform.sh $(PLATFORM_DIR) $(PROJECT_ROOT)/macros
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

lane-synth: $(LANE_DIR)/1_synth.odb

$(LANE_DIR)/1_synth.odb: $(PLATFORM_DIR)/.made $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(LANE_RTL_DIR)/*.sv) \
                         $(STAGE_SDC) $(PROJECT_ROOT)/flow/lane/config.mk
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	$(CHECK_SHAPES) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE_DIR)/1_synth.v
	cp $(LANE_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------
# Floorplan, power grid
# ----------------------------------------------------------------------

lane-floorplan: $(LANE_DIR)/2_floorplan.odb

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/1_synth.odb $(PROJECT_ROOT)/flow/lane/floorplan.tcl \
                               $(COMMON_DIR)/open_stage.tcl $(COMMON_DIR)/scan_swap.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) $(PROJECT_ROOT)/flow/lane/floorplan.tcl \
	    2>&1 | tee $(LANE_DIR)/2_1_floorplan.log
	$(CHECK_SHAPES) $(basename $@).v

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_1_floorplan.odb $(PROJECT_ROOT)/flow/lane/pdn.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) $(PROJECT_ROOT)/flow/lane/pdn.tcl \
	    2>&1 | tee $(LANE_DIR)/2_2_pdn.log
	$(CHECK_SHAPES) $(basename $@).def

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

lane-place: $(LANE_DIR)/3_place.odb

$(LANE_DIR)/3_1_global.odb: $(LANE_DIR)/2_floorplan.odb $(PROJECT_ROOT)/flow/lane/global_place.tcl \
                            $(COMMON_DIR)/scan_stitch.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) $(PROJECT_ROOT)/flow/lane/global_place.tcl \
	    2>&1 | tee $(LANE_DIR)/3_1_global.log
	$(CHECK_SHAPES) $(basename $@).v

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/3_1_global.odb $(PROJECT_ROOT)/flow/lane/place.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) $(PROJECT_ROOT)/flow/lane/place.tcl \
	    2>&1 | tee $(LANE_DIR)/3_place.log
	$(CHECK_SHAPES) $(basename $@).v $(basename $@).def

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

lane-check-floorplan: $(LANE_DIR)/3_place.odb
	CHECK_DB=$< CHECK_LIMITS=$(PROJECT_ROOT)/flow/lane/floorplan_targets.tcl \
	    $(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan
