# ======================================================================
# Makefile   Kington-DCMP build, checks and hand-off views
# ======================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci bench early signoff cases views clean

all: views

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
# Sign-off
# ----------------------------------------------------------------------

bench:
	signoff run signoff/dcmp.toml --only lock,design,bench

early: lane-place top-synth
	signoff run signoff/dcmp_lane.toml --early $(BUILD)/dcmp_lane/3_place.odb
	signoff run signoff/dcmp.toml --early $(BUILD)/dcmp/1_synth.v

signoff: views
	signoff run signoff/dcmp_lane.toml
	signoff run signoff/dcmp.toml

clean:
	rm -rf $(BUILD)/dcmp_lane $(BUILD)/dcmp $(BUILD)/signoff
