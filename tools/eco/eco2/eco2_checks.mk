# ECO 2 spare cell checks

# This file is read before layout.mk, so paths that rules name are built
# here from BUILD, and the layout's variables are used in recipes only
ECO2_CHECK_DEF ?= $(BUILD)/flow/tracker/results/ihp-sg13g2/tracker/eco2/6_final.def
ECO2_CHECK_SPARES ?= eco/eco2/spares$(if $(GRADE_NAME),_$(GRADE_NAME)).txt
ECO2_CHECK_BUILD := $(BUILD)/eco2_checks
ECO2_BASE_DEF := $(BUILD)/flow/tracker/results/ihp-sg13g2/tracker/base/6_final.def

eco2_check = LEVEL=tracker CONFIG=flow/tracker/config.mk PLACED_DEF=$(1) SPARE_USED=$(2) \
  LEFS="$(LAYOUT_LEFS.tracker)" $(LAYOUT_VIEWER) -threads 1 -exit -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-eco2-tracker check-spares-used-fails scan-eco2-tracker scan-spares-used-fails \
  spare-list-eco2-tracker

# Floorplan and spare check of the routed ECO top, with its used spare cells
check-floorplan-eco2-tracker:
	@test -f $(ECO2_CHECK_DEF) || { echo "$@: no routed ECO 2 top at $(ECO2_CHECK_DEF)"; exit 1; }
	@test -f $(ECO2_CHECK_SPARES) || { echo "$@: no list of used spare cells at $(ECO2_CHECK_SPARES)"; exit 1; }
	@mkdir -p $(ECO2_CHECK_BUILD)
	set -o pipefail; $(call eco2_check,$(ECO2_CHECK_DEF),$(ECO2_CHECK_SPARES)) 2>&1 | tee $(ECO2_CHECK_BUILD)/floorplan.log

# See the check fail on the base top with real spare cells listed as used,
# which are still on their tie nets, and with cells that are no spare gates
check-spares-used-fails:
	@test -f $(ECO2_BASE_DEF) || { echo "$@: no routed base top at $(ECO2_BASE_DEF)"; exit 1; }
	@mkdir -p $(ECO2_CHECK_BUILD)
	@if $(call eco2_check,$(ECO2_BASE_DEF),tests/cases/eco2_used_idle.txt) > $(ECO2_CHECK_BUILD)/used_idle.log 2>&1; then \
	  echo "$@: the check passed used spare cells left on their tie nets"; exit 1; fi
	@grep 'check: FAIL  .* used spare cells wired in, .*left on its tie net' $(ECO2_CHECK_BUILD)/used_idle.log
	@echo "$@: the check rejects used spare cells left on their tie nets"
	@if $(call eco2_check,$(ECO2_BASE_DEF),tests/cases/eco2_used_unknown.txt) > $(ECO2_CHECK_BUILD)/used_unknown.log 2>&1; then \
	  echo "$@: the check passed used cells that are no spare gates"; exit 1; fi
	@grep 'check: FAIL  used spare cells: .*spare_g999_nand_0 missing, .* not a spare cell' \
	  $(ECO2_CHECK_BUILD)/used_unknown.log
	@echo "$@: the check rejects a missing cell, a logic register and a tie cell listed as used"

# Scan shift of the routed ECO top, with its used spare flip-flops on the
# chains and the engine's own netlist in each instance
scan-eco2-tracker: $(SCAN_BUILD)/engine/engine.v
	@test -f $(ECO2_CHECK_DEF) || { echo "$@: no routed ECO 2 top at $(ECO2_CHECK_DEF)"; exit 1; }
	@test -f $(ECO2_CHECK_SPARES) || { echo "$@: no list of used spare cells at $(ECO2_CHECK_SPARES)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/eco2
	LEFS="$(check_lefs.tracker)" DEF=$(ECO2_CHECK_DEF) NETLIST=$(SCAN_BUILD)/eco2/tracker.v \
	  $(NETLIST_WRITER) -exit tools/eqcheck/def_netlist.tcl > $(SCAN_BUILD)/eco2/netlist.log 2>&1 \
	  || { tail $(SCAN_BUILD)/eco2/netlist.log; exit 1; }
	SPARE_USED=$(ECO2_CHECK_SPARES) SIMULATE="$(scan_simulate)" BUILD=$(SCAN_BUILD)/eco2 \
	  tests/scan/run.sh tracker $(SCAN_BUILD)/eco2/tracker.v $<

# See the scan check fail on the placed base top with two spare flip-flops
# listed as used, which no chain reaches
scan-spares-used-fails: $(SCAN_BUILD)/tracker/tracker.v $(SCAN_BUILD)/engine/engine.v
	@mkdir -p $(SCAN_BUILD)/used_fails
	@if SPARE_USED=tests/cases/eco2_used_idle.txt SIMULATE="$(scan_simulate)" BUILD=$(SCAN_BUILD)/used_fails \
	    tests/scan/run.sh tracker $^ > $(SCAN_BUILD)/used_fails.log 2>&1; then \
	  echo "$@: the check passed used spare flip-flops on no chain"; exit 1; fi
	@grep -E 'used spare flip-flops on no chain|registers FAILED|passed' $(SCAN_BUILD)/used_fails.log
	@echo "$@: the check rejects used spare flip-flops that no chain reaches"

# Spare cell list of the routed ECO top, with the used cells marked
spare-list-eco2-tracker:
	@test -f $(ECO2_CHECK_DEF) || { echo "$@: no routed ECO 2 top at $(ECO2_CHECK_DEF)"; exit 1; }
	@mkdir -p $(ECO2_CHECK_BUILD)
	LEFS="$(LAYOUT_LEFS.tracker)" DEF=$(ECO2_CHECK_DEF) SPARES=$(ECO2_CHECK_BUILD)/spares_tracker.csv \
	  SPARE_USED=$(ECO2_CHECK_SPARES) TARGET="make$(if $(GRADE_NAME), GRADE=$(GRADE)) $@" \
	  SOURCE=$(ECO2_CHECK_DEF) $(LAYOUT_TOOL) -threads 1 -exit scripts/spare_list.tcl \
	  > $(ECO2_CHECK_BUILD)/spares_tracker.log 2>&1 || { tail $(ECO2_CHECK_BUILD)/spares_tracker.log; exit 1; }
	@grep '^spare list:' $(ECO2_CHECK_BUILD)/spares_tracker.log
