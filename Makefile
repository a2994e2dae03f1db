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
ECO_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/tb.patch eco/eco1/unit.patch)
eco_inputs = find rtl tb constraints tests/models tests/unit $(ECO_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/inputs.sha256

$(ECO_SOURCES)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@$(eco_inputs) > $(@D).sha256.new
	@if cmp -s $(@D).sha256.new $@; then rm $(@D).sha256.new; else \
	  echo "eco-sources: patching a copy of the RTL and testbench in $(@D)"; \
	  rm -rf $(@D).new && mkdir -p $(@D).new/tests && cp -r rtl tb constraints $(@D).new/ && \
	  cp -r tests/models tests/unit $(@D).new/tests/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(@D).new -p1 < $$patch || exit 1; done && \
	  mv $(@D).sha256.new $(@D).new/inputs.sha256 && rm -rf $(@D).old && mv $(@D) $(@D).old && \
	  mv $(@D).new $(@D) && rm -rf $(@D).old; fi

# The step pipeline's unit bench, patched, on the patched RTL
.PHONY: unit-eco1
unit-eco1: eco-sources
	bash $(ECO_SOURCES)/tests/unit/step_pipeline/run.sh

# The top after ECO 1 against release 1.1's, in place of sign-off's frozen
# check, which stops when the two are equal; and the same check on a copy
# with one cell moved, which must fail
.PHONY: check-eco1-top check-eco1-top-fails
eco1_top_files = $(eco_tracker_base)/6_final.def $(eco_tracker_results)/6_final.def \
  $(eco_tracker_base)/6_final.v $(eco_tracker_results)/6_final.v

check-eco1-top: eco1-tracker
	scripts/top_unchanged.sh $(eco1_top_files)

check-eco1-top-fails: eco1-tracker
	@mkdir -p $(ECO_BUILD)/checks
	awk '!done && /^    - .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&0"); done = 1} 1' \
	  $(eco_tracker_results)/6_final.def > $(ECO_BUILD)/checks/tracker_moved.def
	@if scripts/top_unchanged.sh $(eco_tracker_base)/6_final.def $(ECO_BUILD)/checks/tracker_moved.def \
	    $(eco_tracker_base)/6_final.v $(eco_tracker_results)/6_final.v > $(ECO_BUILD)/checks/top_moved.log; then \
	  cat $(ECO_BUILD)/checks/top_moved.log; echo "check-eco1-top-fails: the check passed a moved cell"; exit 1; fi
	@cat $(ECO_BUILD)/checks/top_moved.log
	@echo "check-eco1-top-fails: the check rejects the moved cell"
