# Track follower block

.DEFAULT_GOAL := help
SHELL := /bin/bash

# Grade of the block, by its core clock in MHz: 137.5 (the first release) or 150.
# Each grade builds in a folder of its own.
GRADE ?= 137.5
export CORE_GRADE := $(GRADE)
GRADE_NAME := $(filter-out 137.5,$(GRADE))
BUILD := build$(if $(GRADE_NAME),/grade$(GRADE_NAME))
THREADS ?= 8

ENGINE_PLACED_DEF := $(BUILD)/flow/engine/results/ihp-sg13g2/engine/base/3_place.def
TRACKER_SYNTH := $(BUILD)/synth/tracker/tracker.v

help:
	@echo "make test                  checks run on every landing (unit benches, sign-off of function,"
	@echo "                           engine placement, its equivalence, floorplan and early sign-off)"
	@echo "make synth-engine synth-tracker synth-sky130"
	@echo "make place-engine place-tracker"
	@echo "make early-engine early-tracker"

include $(wildcard tools/*.mk)

.PHONY: test early-engine early-tracker

test:
	tests/run_checks.sh

# Early sign-off: constraints and taps before routing
early-engine: place-engine
	signoff run signoff/engine$(GRADE_NAME).toml --early $(ENGINE_PLACED_DEF) --out $(BUILD)/signoff/early-engine

early-tracker: synth-tracker views-engine
	signoff run signoff/tracker$(GRADE_NAME).toml --early $(TRACKER_SYNTH) --out $(BUILD)/signoff/early-tracker
