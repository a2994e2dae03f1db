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
	@echo "make test                  checks run on every landing (unit benches, function sign-off and early"
	@echo "                           sign-off of both grades, engine placement, its equivalence and floorplan)"
	@echo "make synth-engine synth-tracker synth-sky130"
	@echo "make place-engine place-tracker"
	@echo "make early-engine early-tracker"
	@echo "make finish-engine finish-tracker"
	@echo "make views                 hand-off views and spare cell lists of both levels in build/views/"
	@echo "make signoff               both levels of both grades from RTL to sign-off, with every check"
	@echo "Add GRADE=150 to any of these but test and signoff for the 150 MHz grade, built in build/grade150/."

include $(wildcard tools/*.mk)

.PHONY: test early-engine early-tracker

test:
	tests/run_checks.sh

# Early sign-off: constraints and taps before routing
early-engine: place-engine
	signoff run signoff/engine$(GRADE_NAME).toml --early $(ENGINE_PLACED_DEF) --out $(BUILD)/signoff/early-engine

early-tracker: synth-tracker views-engine
	signoff run signoff/tracker$(GRADE_NAME).toml --early $(TRACKER_SYNTH) --out $(BUILD)/signoff/early-tracker
