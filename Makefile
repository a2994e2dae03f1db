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
	@echo "make power-breakdown LEVEL=engine (then LEVEL=tracker)  power by group, unit and bank"
	@echo "make signoff               both levels of both grades from RTL to sign-off, with every check"
	@echo "make check-layout-hashes   netlists and DEFs of a grade against runs/layout_hashes.txt"
	@echo "make mutant-proofs         proofs of the mutant survivors that stay (tests/mutants/proofs)"
	@echo "Add GRADE=150 to any of these but test and signoff for the 150 MHz grade, built in build/grade150/."

include $(wildcard tools/*.mk)

.PHONY: test early-engine early-tracker check-layout-hashes check-layout-hashes-fails

test:
	tests/run_checks.sh

# Early sign-off: constraints and taps before routing
early-engine: place-engine
	signoff run signoff/engine$(GRADE_NAME).toml --early $(ENGINE_PLACED_DEF) --out $(BUILD)/signoff/early-engine

early-tracker: synth-tracker views-engine
	signoff run signoff/tracker$(GRADE_NAME).toml --early $(TRACKER_SYNTH) --out $(BUILD)/signoff/early-tracker

# Power breakdown of a level from its last sign-off run: by group, unit and
# register bank, checked against sign-off's figure. Run the engine first,
# since the top takes each engine's power and a gate's cost from it.
LEVEL ?= engine
POWER_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)$(GRADE_NAME)
POWER_OUT ?= $(BUILD)/power/$(LEVEL)$(GRADE_NAME)
POWER_ENGINE_SIGNOFF ?= $(BUILD)/signoff/engine$(GRADE_NAME)
POWER_ENGINE_OUT ?= $(BUILD)/power/engine$(GRADE_NAME)
power_top_args = --macro-mw engine=$(POWER_ENGINE_SIGNOFF)/report.json --gate-uw $(POWER_ENGINE_OUT)/breakdown.json

.PHONY: power-breakdown
power-breakdown:
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_OUT) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl
	python3 scripts/power_breakdown.py $(POWER_OUT) --report $(POWER_SIGNOFF)/report.json \
	  $(if $(filter engine,$(LEVEL)),,$(power_top_args))

# Netlists and DEFs of both levels against the committed hashes of the release
check-layout-hashes:
	bash scripts/layout_hashes.sh check $(GRADE)

check-layout-hashes-fails:
	bash scripts/layout_hashes.sh fails

# Proofs of the mutant survivors that stay; each script also runs its bad
# cases, and the waiting queue's killable entry 5 mutant must fail
.PHONY: mutant-proofs
mutant-proofs:
	WORK=$(BUILD)/mutant-proofs/waiting tests/mutants/proofs/waiting_proof.sh entry9_load entry9_issue_bit0 entry7_bit2
	if WORK=$(BUILD)/mutant-proofs/waiting_fails tests/mutants/proofs/waiting_proof.sh entry5_count4; then \
	  echo "mutant proofs: the waiting queue proof passed a killable mutant"; exit 1; fi
	WORK=$(BUILD)/mutant-proofs/reset_pins tests/mutants/proofs/run_reset_pins.sh
	WORK=$(BUILD)/mutant-proofs/clear_age tests/mutants/proofs/run_clear_age.sh
	WORK=$(BUILD)/mutant-proofs/config_store tests/mutants/proofs/run_config_store.sh square_multiply_unreset wbus_valid_unreset
	WORK=$(BUILD)/mutant-proofs/ended tests/mutants/proofs/run_ended.sh
	tests/mutants/proofs/noise_cone.sh
	if tests/mutants/proofs/noise_cone.sh resolution; then \
	  echo "mutant proofs: the cone check passed the resolution field"; exit 1; fi
	@echo "mutant proofs: every proof passed and every bad case failed"
