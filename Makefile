# Track follower block

.DEFAULT_GOAL := help
SHELL := /bin/bash

BUILD := build
THREADS ?= 8

help:
	@echo "make test        checks that CI runs (lock, design, bench, placement of the engine)"
	@echo "make synth-engine synth-tracker synth-sky130"
	@echo "make place-engine place-tracker"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

include $(wildcard tools/*.mk)
