# ======================================================================
# top.mk   make rules of the top level through placement
# ======================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD     ?= $(TOP_ROOT)/build
TOP_PLATFORM  ?= $(TOP_BUILD)/platform/asap7
TOP_DIR       ?= $(TOP_BUILD)/dcmp
TOP_RTL_DIR   ?= $(TOP_ROOT)/rtl/top
TOP_CORES     ?= 4
TOP_OPENROAD  ?= openroad -exit -no_init -threads $(TOP_CORES)

# Lane views come from the lane's placed database until its own run
# writes them.
LANE_VIEWS    ?= $(TOP_DIR)/lane_views
LANE_PLACED   ?= $(TOP_BUILD)/dcmp_lane/3_place.odb
LANE_SDC      ?= $(TOP_ROOT)/constraints/dcmp_lane.sdc

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
           PROJECT_ROOT=$(TOP_ROOT) \
           PLATFORM_DIR=$(TOP_PLATFORM) \
           TOP_RTL_DIR=$(TOP_RTL_DIR) \
           LANE_VIEWS=$(LANE_VIEWS) \
           WORK_HOME=$(TOP_DIR)/orfs \
           FLOW_VARIANT=base \
           NUM_CORES=$(TOP_CORES) \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/dcmp/base

# Chains 8 to 14 on clk, 15 on reg_clk. Chains 0 to 7 are the lanes' own.
TOP_SCAN_CHAINS = $(foreach chain,8 9 10 11 12 13 14,clk scan_in[$(chain)] scan_out[$(chain)]) \
                  reg_clk scan_in[15] scan_out[15]

# Settings of the project's own stages, given to each command so that the
# lane's exported settings never leak in
TOP_SRAM_LIBS = $(foreach name,fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(TOP_PLATFORM)/lib/NLDM/$(name).lib)
TOP_STAGE_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
                FLOW_VTS="L R" \
                MACRO_LIBS="$(TOP_SRAM_LIBS) $(LANE_VIEWS)/dcmp_lane_slow.lib" \
                STAGE_SDC=$(TOP_ROOT)/constraints/dcmp.sdc \
                STAGE_DIR=$(TOP_DIR) \
                COMMON_DIR=$(TOP_ROOT)/flow/common \
                TOP_FLOW_DIR=$(TOP_ROOT)/flow/top \
                DONT_USE_CELLS="$(TOP_DONT_USE)" \
                MIN_ROUTING_LAYER=M2 \
                MAX_ROUTING_LAYER=M7 \
                MIN_CLK_ROUTING_LAYER=M4 \
                SCAN_ENABLE_PORT=scan_en \
                SCAN_CHAINS="$(TOP_SCAN_CHAINS)"

TOP_CHECK_SHAPES = $(TOP_ROOT)/scripts/check_macro_shapes

# A stage reads $< and writes $@. Its log is written without a pipe, so
# a failing tool fails the rule.
top_stage = $(TOP_STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
            $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/$(1) > $(TOP_DIR)/$(2) 2>&1 \
            || { tail -n 40 $(TOP_DIR)/$(2); exit 1; }

.PHONY: top-lane-views top-synth top-floorplan top-place top-check-floorplan

# ----------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------

top-lane-views: $(LANE_VIEWS)/dcmp_lane.lef

$(LANE_VIEWS)/dcmp_lane.lef: $(LANE_PLACED) $(LANE_SDC) $(TOP_ROOT)/flow/top/lane_views.tcl
	mkdir -p $(LANE_VIEWS)
	PLATFORM_DIR=$(TOP_PLATFORM) FLOW_VTS="L R SL" LANE_DB=$(LANE_PLACED) LANE_SDC=$(LANE_SDC) \
	LANE_VIEWS=$(LANE_VIEWS) $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/lane_views.tcl \
	    > $(LANE_VIEWS)/lane_views.log 2>&1 || { tail -n 40 $(LANE_VIEWS)/lane_views.log; exit 1; }
	test -s $(LANE_VIEWS)/dcmp_lane_slow.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

top-synth: $(TOP_DIR)/1_synth.odb

$(TOP_DIR)/1_synth.odb: $(TOP_PLATFORM)/.made $(LANE_VIEWS)/dcmp_lane.lef \
                        $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_RTL_DIR)/*.sv) \
                        $(TOP_ROOT)/constraints/dcmp.sdc $(TOP_ROOT)/flow/top/config.mk
	mkdir -p $(TOP_DIR)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(TOP_CHECK_SHAPES) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------
# Floorplan, macros, pins, scan flops, power grid
# ----------------------------------------------------------------------

top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.odb $(TOP_ROOT)/flow/top/floorplan.tcl \
                              $(TOP_ROOT)/flow/top/pins.tcl $(TOP_ROOT)/flow/common/open_stage.tcl \
                              $(TOP_ROOT)/flow/common/scan_swap.tcl
	$(call top_stage,floorplan.tcl,2_1_floorplan.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_ROOT)/flow/top/pdn.tcl
	$(call top_stage,pdn.tcl,2_2_pdn.log)
	$(TOP_CHECK_SHAPES) $(basename $@).def

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_ROOT)/flow/top/global_place.tcl \
                           $(TOP_ROOT)/flow/top/pins.tcl $(TOP_ROOT)/flow/common/scan_stitch.tcl
	$(call top_stage,global_place.tcl,3_1_global.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_1_global.odb $(TOP_ROOT)/flow/top/place.tcl
	$(call top_stage,place.tcl,3_place.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v $(basename $@).def

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

top-check-floorplan: $(TOP_DIR)/3_place.odb
	$(TOP_STAGE_ENV) CHECK_DB=$< $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/check_floorplan.tcl
