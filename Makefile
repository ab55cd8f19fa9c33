# ======================================================================
# Makefile   Kington-DCMP build, checks and hand-off views
# ======================================================================

SHELL       := /bin/bash
.DELETE_ON_ERROR:
BUILD       := build
THREADS     ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-signoff ci-signoff-top ci-signoff-lane ci-checks bench early signoff cases model-test views clean

all: views

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
# of both levels. The top is built on the routed lane's views, so the lane
# goes first.
views:
	$(MAKE) lane-views
	$(MAKE) top-views

include flow/lane.mk
include flow/top.mk
include flow/model.mk

# ----------------------------------------------------------------------
# Reference model and test pages
# ----------------------------------------------------------------------

cases:
	python3 model/make_cases.py
	git diff --exit-code -- tests/cases

model-test:
	python3 model/test_model.py
	python3 model/read_schedule.py
	python3 model/return_model.py --group all --scheme free_list --extra-slots 10 --gate-lines 10 --gate-latency 10 --gate-stagger 7

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The test command. The RTL sign-off of each level and the flow share no
# files, so they run side by side, each into its own log, which is printed
# when all have ended. Each step prints its verdict and time, and the last
# line counts the steps that passed and failed. A step whose verdict file is
# missing has failed.
CI_SERIAL   = model-test ci-checks
CI_PARALLEL = ci-signoff-top ci-signoff-lane ci-flow
CI_LOGS     = $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.verdict; passed=0; failed=0; \
	for step in $(CI_PARALLEL); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	    echo "$$verdict $$(($$(date +%s) - start))" > $(CI_LOGS)/$$step.verdict ) & \
	done; \
	for step in $(CI_SERIAL); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed in $$(($$(date +%s) - start)) s"; \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	wait; \
	for step in $(CI_PARALLEL); do \
	  cat $(CI_LOGS)/$$step.log; \
	  if read verdict seconds < $(CI_LOGS)/$$step.verdict && [ "$$verdict" = passed ]; then \
	    passed=$$((passed + 1)); echo "CI step $$step passed in $$seconds s"; \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RTL checks of the project that take seconds
ci-checks:
	scripts/four_state_sim --work $(BUILD)/checks/four_state_rtl
	tests/register_reset/run_register_reset --work $(BUILD)/checks/register_reset_ci --jobs $(THREADS)
	tests/copy_window/run_copy_window --work $(BUILD)/checks/copy_window_ci --jobs $(THREADS)

ci-signoff: ci-signoff-top ci-signoff-lane

ci-signoff-top:
	signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/dcmp.ci -j $(THREADS)

ci-signoff-lane:
	signoff run signoff/dcmp_lane.toml --only lock,design,bench --out $(BUILD)/signoff/dcmp_lane.ci -j $(THREADS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

bench:
	signoff run signoff/dcmp.toml --only lock,design,bench --out $(BUILD)/signoff/dcmp.bench

early:
	$(MAKE) lane-place
	$(MAKE) lane-views top-synth LANE_VIEW_SOURCE=place
	signoff run signoff/dcmp_lane.toml --early $(BUILD)/dcmp_lane/3_place.odb --out $(BUILD)/signoff/dcmp_lane.early
	signoff run signoff/dcmp.toml --early $(BUILD)/dcmp/1_synth.v --out $(BUILD)/signoff/dcmp.early

# The whole sign-off of each level, then the project's own checks. Every
# step runs even when one before it fails, and the last line counts them.
# The lane's sign-off and its own checks run beside the top's flow, which
# reads only the lane's views. The top's sign-off reads the lane's run, so
# it waits for both. The simulations of the top's netlist run beside it.
LANE_STEPS = signoff-lane check-scan-lane check-clocks-lane
SIM_STEPS  = check-scan-top check-four-state check-shapes
TOP_STEPS  = signoff-top $(filter-out $(LANE_STEPS) $(SIM_STEPS),$(CHECK_STEPS))

# Runs STEPS in order and writes the counts of passed and failed steps
define run_steps
( passed=0; failed=0; \
  for step in $(1); do \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "sign-off step $$step failed"; fi; \
  done; \
  echo "$$passed $$failed" > $(BUILD)/signoff/$(2).count ) > $(BUILD)/signoff/$(2).log 2>&1
endef

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/lane_steps.count $(BUILD)/signoff/sim_steps.count $(BUILD)/signoff/top_steps.count
	@views_failed=0; \
	$(MAKE) --no-print-directory lane-views || { views_failed=1; echo "sign-off step lane-views failed"; }; \
	$(call run_steps,$(LANE_STEPS),lane_steps) & lane_job=$$!; \
	$(MAKE) --no-print-directory top-views || { views_failed=$$((views_failed + 1)); echo "sign-off step top-views failed"; }; \
	$(call run_steps,$(SIM_STEPS),sim_steps) & sim_job=$$!; \
	wait $$lane_job; \
	$(call run_steps,$(TOP_STEPS),top_steps); \
	wait $$sim_job; \
	passed=0; failed=$$views_failed; \
	for group in lane_steps top_steps sim_steps; do \
	  cat $(BUILD)/signoff/$$group.log; \
	  read group_passed group_failed < $(BUILD)/signoff/$$group.count || { group_passed=0; group_failed=1; }; \
	  passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-lane:
	signoff run signoff/dcmp_lane.toml -j $(THREADS)

signoff-top:
	signoff run signoff/dcmp.toml -j $(THREADS)

# ----------------------------------------------------------------------
# Project checks on the final databases
# ----------------------------------------------------------------------

CHECKS      = $(abspath $(BUILD))/checks
LANE_FINAL  = $(BUILD)/dcmp_lane/6_final
TOP_FINAL   = $(BUILD)/dcmp/6_eco
LANE_CHAINS = clk scan_in[0] scan_out[0] clk scan_in[1] scan_out[1]
ALL_CHAINS  = $(foreach chain,0 1 2 3 4 5 6 7,clk scan_in[$(chain)] scan_out[$(chain)]) \
              $(foreach chain,8 9 10 11 12 13 14,clk scan_in[$(chain)] scan_out[$(chain)]) \
              reg_clk scan_in[15] scan_out[15]

CHECK_STEPS = check-shapes check-scan-lane check-scan-top check-four-state check-read-hold check-directed check-restart check-lane-input \
              check-register-reset check-copy-window \
              check-flat-timing check-slvt check-clocks-lane check-clocks-top check-channels

.PHONY: signoff-lane signoff-top $(CHECK_STEPS)

check-shapes:
	scripts/check_macro_shapes $(wildcard $(BUILD)/dcmp_lane/[1-6]_*.v $(BUILD)/dcmp_lane/[1-6]_*.def \
	    $(BUILD)/dcmp/[1-6]_*.v $(BUILD)/dcmp/[1-6]_*.def) $(LANE_FINAL).v $(TOP_FINAL).v

check-scan-lane:
	scripts/scan_shift_sim $(LANE_FINAL).v --top dcmp_lane --chains "$(LANE_CHAINS)" \
	    --macros macros/*.v --hold rst_n=1 --work $(CHECKS)/scan_lane

# Icarus shifts the whole top, lanes inside, at about 80 cycles a minute,
# so the 4,918 cycles take over an hour.
check-scan-top:
	scripts/scan_shift_sim $(TOP_FINAL).v --top dcmp --block $(LANE_FINAL).v --chains "$(ALL_CHAINS)" \
	    --macros macros/*.v --hold rst_n=1 --hold reg_rst_n=1 --exempt 'reset_sync|reset_reg_sync' \
	    --timeout 10800 --work $(CHECKS)/scan_top

check-four-state:
	scripts/four_state_sim --work $(CHECKS)/four_state
	scripts/four_state_sim --lane-netlist $(LANE_FINAL).v --work $(CHECKS)/four_state_lane_netlist
	scripts/four_state_sim --top-netlist $(TOP_FINAL).v --lane-netlist $(LANE_FINAL).v \
	    --work $(CHECKS)/four_state_top_netlist

check-read-hold:
	scripts/read_hold_sim --work $(CHECKS)/read_hold --timeout 3600

# Directed return path tests of release 1.1 on the RTL, about two minutes
.PHONY: check-directed
check-directed:
	tests/directed/run_directed --work $(CHECKS)/directed --jobs $(THREADS)

# Register port with the core reset falling at a reg_clk edge, every flop
# of the port taking its old or new value at random
.PHONY: check-register-reset
check-register-reset:
	tests/register_reset/run_register_reset --work $(CHECKS)/register_reset --jobs $(THREADS)

# COPY_WINDOW after sub-blocks that end in a decode error, about two minutes
.PHONY: check-copy-window
check-copy-window:
	tests/copy_window/run_copy_window --work $(CHECKS)/copy_window --jobs $(THREADS)

# Lane restart checks on the locked testbench, about five minutes
.PHONY: check-restart
check-restart:
	tests/restart/run_restart --work $(CHECKS)/restart --jobs $(THREADS)

# Lane input stage alone, with the skips between sub-blocks, a few minutes
.PHONY: check-lane-input
check-lane-input:
	tests/lane_input/run_lane_input --work $(CHECKS)/lane_input --jobs $(THREADS)

check-flat-timing:
	scripts/flat_timing --netlist $(TOP_FINAL).v --netlist $(LANE_FINAL).v --spef $(TOP_FINAL).spef \
	    --block-spef dcmp_lane=$(LANE_FINAL).spef --out $(CHECKS)/flat_timing --threads $(THREADS)

check-slvt:
	scripts/slvt_share $(TOP_FINAL).odb --block dcmp_lane=$(LANE_FINAL).odb

# Targets of the design specification, section 8.1
LANE_SKEW_PS    = 60
LANE_LATENCY_PS = 250
LANE_READ_LATE_PS = 30:130
TOP_SKEW_PS     = 80
TOP_LATENCY_PS  = 450
LANE_UTILIZATION_PCT = 75
TOP_UTILIZATION_PCT  = 78

check-clocks-lane:
	scripts/clock_report $(LANE_FINAL).odb --sdc constraints/dcmp_lane.sdc --spef $(LANE_FINAL).spef \
	    --max-skew-ps $(LANE_SKEW_PS) --max-latency-ps $(LANE_LATENCY_PS) --max-utilization-pct $(LANE_UTILIZATION_PCT) \
	    --late 'u_history.*/rclk=$(LANE_READ_LATE_PS)' \
	    --out $(CHECKS)/clocks_lane --threads $(THREADS)

check-clocks-top:
	scripts/clock_report $(TOP_FINAL).odb --sdc constraints/dcmp.sdc --spef $(TOP_FINAL).spef \
	    --liberty $(BUILD)/dcmp_lane/views/dcmp_lane_{corner}.lib \
	    --max-skew-ps $(TOP_SKEW_PS) --max-latency-ps $(TOP_LATENCY_PS) --max-utilization-pct $(TOP_UTILIZATION_PCT) \
	    --out $(CHECKS)/clocks_top --threads $(THREADS)

check-channels:
	scripts/channel_widths $(TOP_FINAL).odb --max-um 12 --out $(CHECKS)/channels

clean:
	rm -rf $(BUILD)/dcmp_lane $(BUILD)/dcmp $(BUILD)/signoff
