# ======================================================================
# Makefile   Kington-DCMP build, checks and hand-off views
# ======================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-signoff bench early signoff cases model-test views clean

all: views

# Hand-off views
# The flow ends at placement for now, so the views stop at the placed
# databases; GDS, LEF, Liberty, SPEF and the final netlist need routing.
views: lane-place top-place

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

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The test command: each step prints its own verdict, and the last line
# counts the steps that passed and failed.
CI_STEPS = model-test ci-signoff ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/dcmp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/dcmp.ci -j $(THREADS)
	signoff run signoff/dcmp_lane.toml --only lock,design,bench --out $(BUILD)/signoff/dcmp_lane.ci -j $(THREADS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

bench:
	signoff run signoff/dcmp.toml --only lock,design,bench

early: lane-place lane-views top-synth
	signoff run signoff/dcmp_lane.toml --early $(BUILD)/dcmp_lane/3_place.odb
	signoff run signoff/dcmp.toml --early $(BUILD)/dcmp/1_synth.v

signoff: views
	signoff run signoff/dcmp_lane.toml
	signoff run signoff/dcmp.toml

clean:
	rm -rf $(BUILD)/dcmp_lane $(BUILD)/dcmp $(BUILD)/signoff
