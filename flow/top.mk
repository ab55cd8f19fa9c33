# ======================================================================
# top.mk   make rules of the top level through placement
# ======================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD     ?= $(TOP_ROOT)/build
TOP_PLATFORM  ?= $(TOP_BUILD)/platform/asap7
TOP_DIR       ?= $(TOP_BUILD)/dcmp
TOP_RTL_DIR   ?= $(TOP_ROOT)/rtl/top
TOP_CORES     ?= $(or $(THREADS),4)
TOP_OPENROAD  ?= openroad -exit -no_init -threads $(TOP_CORES)

# The lane's own rules write its views. The top takes a copy of them and
# never names the lane's files as prerequisites, so that no top target
# rebuilds the lane while another run works on it.
TOP_LANE_DIR  ?= $(or $(LANE_DIR),$(TOP_BUILD)/dcmp_lane)
LANE_VIEWS    ?= $(TOP_DIR)/lane_views
LANE_VIEW_FILES = dcmp_lane.lef dcmp_lane_slow.lib dcmp_lane_typical.lib dcmp_lane_fast.lib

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
TOP_STAGE_SETTINGS = FLOW_VTS="L R" \
                     DONT_USE_CELLS="$(TOP_DONT_USE)" \
                     MIN_ROUTING_LAYER=M2 \
                     MAX_ROUTING_LAYER=M7 \
                     MIN_CLK_ROUTING_LAYER=M4 \
                     SCAN_ENABLE_PORT=scan_en \
                     SCAN_CHAINS="$(TOP_SCAN_CHAINS)"

TOP_STAGE_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
                MACRO_LIBS="$(TOP_SRAM_LIBS) $(LANE_VIEWS)/dcmp_lane_slow.lib" \
                STAGE_SDC=$(TOP_ROOT)/constraints/dcmp.sdc \
                STAGE_DIR=$(TOP_DIR) \
                COMMON_DIR=$(TOP_ROOT)/flow/common \
                TOP_FLOW_DIR=$(TOP_ROOT)/flow/top \
                $(TOP_STAGE_SETTINGS)

# Clock tree, repair margins (ps and %) and fill. The lanes stay on the
# tree, which balances them by the insertion delay that their views give,
# and each lane's clock pin is then taken one BUFx2 later, since that
# balance put every lane register at or before the top registers' mean
# (flow/common/cts.tcl). A register that the tree hangs on a branch net
# gets a leaf buffer of its own.
# The scan inputs' hold slack fell by 20 ps from global route to
# extraction, so they get their own margin at global route on top of the
# common one. A common margin of 25 ps put 9,600 hold buffers on the scan
# stitches between neighbouring flops. Lane input nets came out of
# extraction up to a third above their global route estimate, hence the
# slew margin. The host and memory inputs' hold is repaired with 12 ps
# more than their budget (constraints/dcmp.sdc), since two of those paths
# lost 12 ps from global route to extraction on run T10.
TOP_CTS_SETTINGS = CTS_SRAM_MASTERS="fake*" \
                   CTS_SRAM_CLOCK_PINS="rclk wclk clk" \
                   CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
                   CTS_SRAM_BUFFER=BUFx16f_ASAP7_75t_L \
                   CTS_SRAM_BALANCE=1 \
                   CTS_BLOCK_LATE_MASTERS=dcmp_lane \
                   CTS_BLOCK_LATE_PIN=clk \
                   CTS_BLOCK_LATE_CELLS="BUFx2_ASAP7_75t_R" \
                   CTS_BRANCH_SINK_BUFFER=BUFx8_ASAP7_75t_L \
                   CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                   CTS_EXTRA_ARGS="-apply_ndr none" \
                   SETUP_MARGIN=10 \
                   HOLD_MARGIN=12 \
                   PORT_HOLD_MARGIN=20 \
                   GRT_SLEW_MARGIN=30 \
                   FLOW_PORT_HOLD_MARGIN=12
TOP_FILL_SETTINGS = FILL_CELLS="$(TOP_FILL_CELLS)"
TOP_FILL_CELLS   = $(foreach flavour,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(flavour)))

TOP_CHECK_SHAPES = $(TOP_ROOT)/scripts/check_macro_shapes

# A stage reads $< and writes $@. Its log is written without a pipe, so
# a failing tool fails the rule.
top_stage = $(TOP_STAGE_ENV) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
            $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/$(1) > $(TOP_DIR)/$(2) 2>&1 \
            || { tail -n 40 $(TOP_DIR)/$(2); exit 1; }

top_routed_stage = $(TOP_STAGE_ENV) $(TOP_CTS_SETTINGS) $(TOP_FILL_SETTINGS) CLOCK_TREE_BUILT=$(2) STAGE_INPUT=$< STAGE_OUTPUT=$@ \
            $(TOP_OPENROAD) $(TOP_ROOT)/flow/common/$(1) > $(TOP_DIR)/$(3) 2>&1 \
            || { tail -n 40 $(TOP_DIR)/$(3); exit 1; }

.PHONY: top-lane-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-eco top-views top-check-floorplan ci-flow pictures FORCE

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# Stages depend on the checksums of their inputs, as in the lane's rules
TOP_STAMP   = $(TOP_ROOT)/scripts/content_stamp
TOP_STAMPS  = $(TOP_DIR)/stamps
TOP_SDC     = $(TOP_ROOT)/constraints/dcmp.sdc
TOP_COMMON  = $(TOP_ROOT)/flow/common/open_stage.tcl $(TOP_SDC)

TOP_INPUTS_synth     = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_RTL_DIR)/*.sv)) \
                       $(TOP_ROOT)/flow/top/config.mk $(TOP_SDC) $(TOP_CHECK_SHAPES)
TOP_INPUTS_floorplan = $(TOP_ROOT)/flow/top/floorplan.tcl $(TOP_ROOT)/flow/top/pins.tcl \
                       $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_COMMON)
TOP_INPUTS_pdn       = $(TOP_ROOT)/flow/top/pdn.tcl $(TOP_COMMON)
TOP_INPUTS_global    = $(TOP_ROOT)/flow/top/global_place.tcl $(TOP_ROOT)/flow/top/pins.tcl \
                       $(TOP_ROOT)/flow/common/scan_stitch.tcl $(TOP_COMMON)
TOP_INPUTS_place     = $(TOP_ROOT)/flow/top/place.tcl $(TOP_COMMON)
TOP_INPUTS_lane      = $(addprefix $(TOP_DIR)/lane_snapshot/,$(LANE_VIEW_FILES))
TOP_INPUTS_cts       = $(TOP_ROOT)/flow/common/cts.tcl $(TOP_ROOT)/flow/common/report_stage.tcl $(TOP_COMMON)
TOP_INPUTS_grt       = $(TOP_ROOT)/flow/common/global_route.tcl $(TOP_COMMON)
TOP_INPUTS_route     = $(TOP_ROOT)/flow/common/detail_route.tcl $(TOP_COMMON)
TOP_INPUTS_final     = $(TOP_ROOT)/flow/common/finish.tcl $(TOP_ROOT)/flow/common/vt_eco.tcl $(TOP_COMMON)
TOP_INPUTS_gds       = $(TOP_ROOT)/flow/common/stream_gds.sh $(TOP_LANE_DIR)/views/6_final.gds
TOP_INPUTS_views     = $(TOP_ROOT)/flow/top/top_views.tcl $(TOP_SDC)
TOP_INPUTS_eco       = $(TOP_ROOT)/flow/top/eco.tcl $(TOP_COMMON)
TOP_INPUTS_ecogds    = $(TOP_ROOT)/flow/common/stream_gds.sh $(TOP_LANE_DIR)/views/6_final.gds
TOP_SETTINGS_cts     = $(TOP_CTS_SETTINGS)
TOP_SETTINGS_grt     = $(TOP_CTS_SETTINGS)
TOP_SETTINGS_route   = $(TOP_CTS_SETTINGS)
TOP_SETTINGS_final   = $(TOP_CTS_SETTINGS) $(TOP_FILL_SETTINGS)
TOP_SETTINGS_eco     = $(TOP_CTS_SETTINGS) $(TOP_FILL_SETTINGS) $(TOP_ECO_SETTINGS)

$(TOP_STAMPS)/%.sum: FORCE
	$(TOP_STAMP) $@ $(TOP_INPUTS_$*) --setting '$(TOP_STAGE_SETTINGS)$(if $(TOP_SETTINGS_$*), $(TOP_SETTINGS_$*))'

FORCE:

# ----------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------

# The snapshot is taken under a shared lock on the lane folder, so it
# waits for a lane stage that is writing. A missing view stops the top
# with the command that makes it.
top-lane-views: $(LANE_VIEWS)/dcmp_lane.lef

$(TOP_STAMPS)/lane.sum: FORCE
	@for name in $(LANE_VIEW_FILES); do \
	    test -s $(TOP_LANE_DIR)/views/$$name \
	    || { echo "top: $(TOP_LANE_DIR)/views/$$name is missing, make lane-views writes it"; exit 1; }; \
	done
	mkdir -p $(TOP_DIR)/lane_snapshot
	flock -s $(TOP_LANE_DIR)/.stage.lock cp $(addprefix $(TOP_LANE_DIR)/views/,$(LANE_VIEW_FILES)) $(TOP_DIR)/lane_snapshot/
	$(TOP_STAMP) $@ $(TOP_INPUTS_lane)

$(LANE_VIEWS)/dcmp_lane.lef: $(TOP_STAMPS)/lane.sum
	mkdir -p $(LANE_VIEWS)
	cp $(TOP_INPUTS_lane) $(LANE_VIEWS)/

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

top-synth: $(TOP_DIR)/1_synth.odb

$(TOP_DIR)/1_synth.odb: $(TOP_PLATFORM)/.made $(LANE_VIEWS)/dcmp_lane.lef $(TOP_STAMPS)/synth.sum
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

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.odb $(TOP_STAMPS)/floorplan.sum
	$(call top_stage,floorplan.tcl,2_1_floorplan.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_1_floorplan.odb $(TOP_STAMPS)/pdn.sum
	$(call top_stage,pdn.tcl,2_2_pdn.log)
	$(TOP_CHECK_SHAPES) $(basename $@).def

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

top-place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_1_global.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_STAMPS)/global.sum
	$(call top_stage,global_place.tcl,3_1_global.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_1_global.odb $(TOP_STAMPS)/place.sum
	$(call top_stage,place.tcl,3_place.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v $(basename $@).def

# ----------------------------------------------------------------------
# Clock tree, routing, fill
# ----------------------------------------------------------------------

top-cts:   $(TOP_DIR)/4_cts.odb
top-grt:   $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds:   $(TOP_DIR)/6_final.gds

# The tree stage does not repeat across checkouts. Its optimize_mirroring
# visits the cells of nets of equal length in the order of the nets'
# addresses in memory, and that order moves with the lengths of the paths
# that the stage reads. Build folders whose paths differ in length gave
# 26,687 or 26,688 mirrored cells from one placement, one cell's
# orientation apart, and global route then repaired to -9.7 or -14.2 ps.
# A given checkout repeats exactly at a given thread count. The ECO stage
# closes either result.
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_STAMPS)/cts.sum
	$(call top_routed_stage,cts.tcl,0,4_cts.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v $(basename $@).def

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_STAMPS)/grt.sum
	$(call top_routed_stage,global_route.tcl,1,5_1_grt.log)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_STAMPS)/route.sum
	$(call top_routed_stage,detail_route.tcl,1,5_2_route.log)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_route.odb $(TOP_STAMPS)/final.sum
	$(call top_routed_stage,finish.tcl,1,6_final.log)
	$(TOP_CHECK_SHAPES) $(basename $@).v $(basename $@).def

# The lanes' GDS is merged from the lane's routed views
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_STAMPS)/gds.sum
	PLATFORM_DIR=$(TOP_PLATFORM) FLOW_HOME=$(FLOW_HOME) BLOCK_CELLS=dcmp_lane \
	    $(TOP_ROOT)/flow/common/stream_gds.sh dcmp $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.tmp.gds \
	    $(TOP_SRAM_LIBS:$(TOP_PLATFORM)/lib/NLDM/%.lib=$(TOP_PLATFORM)/lef/%.lef) $(LANE_VIEWS)/dcmp_lane.lef \
	    -- $(TOP_LANE_DIR)/views/6_final.gds > $(TOP_DIR)/6_gds.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/6_gds.log; exit 1; }
	mv $(basename $@).tmp.gds $@

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

# Electrical, setup and hold repair judged on the final extraction,
# legalized around the locked cells and routed incrementally. The setup
# repair's moves are limited to those that keep routed nets whole or have
# them routed again (eco.tcl), and a crash fails the stage. Setup is
# repaired to 35 ps above the budgets as this session times them, since
# flat timing reads the host inputs 23 ps tighter (eco.tcl). It writes 6_eco.* beside the
# final database and leaves that untouched. Where nothing needs repair it
# hands the final database on unchanged. The sign-off, the project's checks
# and the hand-off views read the ECO database: on run T13 one scan stitch
# held at -1.44 ps at FF after extraction, which the earlier stages'
# estimates had not shown.
#
# Every signal net is routed again from its guide (ECO_REROUTE_ALL). With
# the other nets' wires kept, the detailed router stopped on release 1.1's
# top at a scan flop's SE pin in its first pass (DRT-1231, "does not have
# access point"; runs E11 to E13, whether the changed cells were legalized
# with padding or threshold swaps kept in place), although the same pin
# had been routed on the whole design.
TOP_ECO_SETTINGS = ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=3 ECO_SETUP_MARGIN=35 ECO_REROUTE_ALL=1

top-eco: $(TOP_DIR)/6_eco.gds

# A pass that leaves router violations is run again from the final
# database, with the nets of those violations routed again as well, and
# violations left after the last pass fail the stage.
TOP_ECO_PASSES = 1 2 3

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_final.odb $(TOP_STAMPS)/eco.sum
	rm -f $(TOP_DIR)/6_eco_nets.txt $(TOP_DIR)/reports/6_eco_drc.rpt
	touch $(TOP_DIR)/6_eco_nets.txt
	for pass in $(TOP_ECO_PASSES); do \
	  $(TOP_STAGE_ENV) $(TOP_CTS_SETTINGS) $(TOP_FILL_SETTINGS) $(TOP_ECO_SETTINGS) CLOCK_TREE_BUILT=1 \
	      ECO_SPEF=$(TOP_DIR)/6_final.spef ECO_EXTRA_NETS=$(TOP_DIR)/6_eco_nets.txt STAGE_INPUT=$< STAGE_OUTPUT=$@ \
	      $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/eco.tcl > $(TOP_DIR)/6_eco_$$pass.log 2>&1 \
	      || { tail -n 40 $(TOP_DIR)/6_eco_$$pass.log; exit 1; }; \
	  cp $(TOP_DIR)/6_eco_$$pass.log $(TOP_DIR)/6_eco.log; \
	  violations=$$(grep -c '^violation type' $(TOP_DIR)/reports/6_eco_drc.rpt 2>/dev/null || true); \
	  echo "eco pass $$pass: $${violations:-0} router violations"; \
	  test "$${violations:-0}" -eq 0 && break; \
	  grep -o 'net:[^ ]*' $(TOP_DIR)/reports/6_eco_drc.rpt | sed 's/^net://' >> $(TOP_DIR)/6_eco_nets.txt; \
	  sort -u -o $(TOP_DIR)/6_eco_nets.txt $(TOP_DIR)/6_eco_nets.txt; \
	  rm -f $(TOP_DIR)/reports/6_eco_drc.rpt; \
	done; \
	test "$${violations:-0}" -eq 0 || { echo "eco: $$violations router violations after the last pass"; exit 1; }
	$(TOP_CHECK_SHAPES) $(basename $@).v $(basename $@).def

$(TOP_DIR)/6_eco.gds: $(TOP_DIR)/6_eco.odb $(TOP_STAMPS)/ecogds.sum
	PLATFORM_DIR=$(TOP_PLATFORM) FLOW_HOME=$(FLOW_HOME) BLOCK_CELLS=dcmp_lane \
	    $(TOP_ROOT)/flow/common/stream_gds.sh dcmp $(TOP_DIR)/6_eco.def $(TOP_DIR)/6_eco.tmp.gds \
	    $(TOP_SRAM_LIBS:$(TOP_PLATFORM)/lib/NLDM/%.lib=$(TOP_PLATFORM)/lef/%.lef) $(LANE_VIEWS)/dcmp_lane.lef \
	    -- $(TOP_LANE_DIR)/views/6_final.gds > $(TOP_DIR)/6_eco_gds.log 2>&1 \
	    || { tail -n 40 $(TOP_DIR)/6_eco_gds.log; exit 1; }
	mv $(basename $@).tmp.gds $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One corner a session, as for the lane. The views are written from the
# ECO stage's database, which is the top's final one.
top-views: $(TOP_DIR)/views/dcmp.lef

$(TOP_DIR)/views/dcmp.lef: $(TOP_DIR)/6_eco.gds $(TOP_STAMPS)/views.sum
	mkdir -p $(TOP_DIR)/views
	rm -f $(addprefix $(TOP_DIR)/views/6_final.,v spef sdc gds)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(TOP_STAGE_ENV) TOP_DB=$(TOP_DIR)/6_eco.odb TOP_SPEF=$(TOP_DIR)/6_eco.spef \
	  LANE_SPEF=$(TOP_LANE_DIR)/views/6_final.spef TOP_VIEWS=$(TOP_DIR)/views \
	      $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/top_views.tcl > $(TOP_DIR)/views/top_views_$$corner.log 2>&1 \
	      || { tail -n 40 $(TOP_DIR)/views/top_views_$$corner.log; exit 1; }; \
	done
	cp $(addprefix $(TOP_DIR)/6_eco.,v spef sdc gds) $(TOP_DIR)/views/
	for mode in func shift; do \
	  { echo "# dcmp_$$mode.sdc: generated by make top-views from constraints/dcmp.sdc"; \
	    echo "set dcmp_mode $$mode"; cat $(TOP_SDC); } > $(TOP_DIR)/views/dcmp_$$mode.sdc; \
	done
	test -s $(TOP_DIR)/views/dcmp_slow.lib

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

top-check-floorplan: $(TOP_DIR)/3_place.odb
	$(TOP_STAGE_ENV) CHECK_DB=$< $(TOP_OPENROAD) $(TOP_ROOT)/flow/top/check_floorplan.tcl

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The lane through placement with its checks, then the top's synthesis on
# the lane's views, then the early sign-off of both. The steps run one
# after the other because the top takes the lane's views without a
# prerequisite.
CI_SIGNOFF ?= $(TOP_BUILD)/signoff
CI_MAKE     = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

ci-flow:
	$(CI_MAKE) platform lane-place
	$(CI_MAKE) lane-check-floorplan lane-views LANE_VIEW_SOURCE=place
	$(CI_MAKE) top-synth
	$(TOP_CHECK_SHAPES) $(TOP_LANE_DIR)/1_synth.v $(TOP_LANE_DIR)/3_place.v $(TOP_LANE_DIR)/3_place.def $(TOP_DIR)/1_synth.v
	signoff run signoff/dcmp_lane.toml -j $(TOP_CORES) --early $(TOP_LANE_DIR)/3_place.odb --out $(CI_SIGNOFF)/dcmp_lane.early
	signoff run signoff/dcmp.toml -j $(TOP_CORES) --early $(TOP_DIR)/1_synth.v --out $(CI_SIGNOFF)/dcmp.early

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------

# Both levels are drawn routed and without fill or decap cells, so that the
# placement density shows; the top draws each lane as its abstract.
PICTURE_DIR ?= $(TOP_ROOT)/doc/images
PICTURE      = $(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/layout_picture.py

pictures:
	$(PICTURE) --platform $(TOP_PLATFORM) --def $(TOP_LANE_DIR)/6_final.def \
	    --lef $(TOP_PLATFORM)/lef/fakeregfile_64x64.lef --leave-out 'FILLER*' 'DECAP*' \
	    --output $(PICTURE_DIR)/dcmp_lane_routed.png
	$(PICTURE) --platform $(TOP_PLATFORM) --def $(TOP_DIR)/6_eco.def \
	    --lef $(TOP_SRAM_LIBS:$(TOP_PLATFORM)/lib/NLDM/%.lib=$(TOP_PLATFORM)/lef/%.lef) $(LANE_VIEWS)/dcmp_lane.lef \
	    --leave-out 'FILLER*' 'DECAP*' --output $(PICTURE_DIR)/dcmp_routed.png
