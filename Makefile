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
	@echo "make eco-sources           the RTL and testbench of ECO 1 (dead layers), patched in build/eco1/src"

# Patched sources of ECO 1, shared by both grades
ECO_SOURCES := build/eco1/src

include $(wildcard tools/*.mk)

.PHONY: test early-engine early-tracker

test:
	tests/run_checks.sh

# Early sign-off: constraints and taps before routing
early-engine: place-engine
	signoff run signoff/engine$(GRADE_NAME).toml --early $(ENGINE_PLACED_DEF) --out $(BUILD)/signoff/early-engine

early-tracker: synth-tracker views-engine
	signoff run signoff/tracker$(GRADE_NAME).toml --early $(TRACKER_SYNTH) --out $(BUILD)/signoff/early-tracker

# ECO 1, dead layers: the frozen RTL, testbench and constraints, copied and
# patched. The copy is made again only when the content of its inputs changes.
ECO_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch)
eco_inputs = find rtl tb constraints tests/models $(ECO_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/inputs.sha256

$(ECO_SOURCES)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "eco-sources: patching a copy of the RTL and testbench in $(@D)"; \
	  rm -rf $(@D)/rtl $(@D)/tb $(@D)/constraints $(@D)/tests; \
	  mkdir -p $(@D)/tests && cp -r rtl tb constraints $(@D)/ && cp -r tests/models $(@D)/tests/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(@D) -p1 < $$patch || exit 1; done && mv $@.new $@; fi
