# Track follower block

.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD := build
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
	signoff run signoff/engine.toml --early $(ENGINE_PLACED_DEF) --out $(BUILD)/signoff/early-engine

early-tracker: synth-tracker views-engine
	signoff run signoff/tracker.toml --early $(TRACKER_SYNTH) --out $(BUILD)/signoff/early-tracker
