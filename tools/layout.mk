# Layout flow

LAYOUT_TOOL ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_BUILD := $(abspath $(or $(BUILD),build))/flow

ENGINE_NETLIST ?= $(or $(BUILD),build)/synth/engine/engine.v
TRACKER_NETLIST ?= $(or $(BUILD),build)/synth/tracker/tracker.v
ENGINE_SDC ?= constraints/engine_func.sdc
TRACKER_SDC ?= constraints/tracker_func.sdc

LAYOUT_LEVELS := engine tracker
LAYOUT_STAGES := synth floorplan place cts route finish

# Each stage reads its part of the level's settings, from its heading to the
# next stage's, and the hook scripts that part names
layout_heading.floorplan := Floorplan
layout_heading.place := Placement
layout_heading.cts := Clock tree
layout_heading.route := Routing
layout_heading.finish := Finishing
layout_next.synth := Floorplan
layout_next.floorplan := Placement
layout_next.place := Clock tree
layout_next.cts := Routing
layout_next.route := Finishing
layout_previous.floorplan := synth
layout_previous.place := floorplan
layout_previous.cts := place
layout_previous.route := cts
layout_previous.finish := route
layout_target.synth := do-1_synth
layout_target.floorplan := do-floorplan
layout_target.place := do-place
layout_target.cts := do-cts
layout_target.route := do-route
layout_target.finish := do-finish do-gds

layout_results = $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
layout_stamps = $(LAYOUT_BUILD)/$(1)/stamps
layout_netlist = $(if $(filter engine,$(1)),$(ENGINE_NETLIST),$(TRACKER_NETLIST))
layout_sdc = $(if $(filter engine,$(1)),$(ENGINE_SDC),$(TRACKER_SDC))

# Run stages of one level in the stock flow, with the router's own binary
layout_flow = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(LAYOUT_BUILD)/$(1) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) \
  SDC_FILE=$(abspath $(call layout_sdc,$(1))) ENGINE_VIEW_DIR=$(LAYOUT_VIEWS) $(2)

# Print the settings section of a stage, then the hooks that it names
layout_section = awk -v from='$(layout_heading.$(2))' -v to='$(layout_next.$(2))' \
  'to != "" && $$0 == "\# " to {exit} from == "" || $$0 == "\# " from {on = 1} on' flow/$(1)/config.mk
layout_inputs = $(call layout_section,$(1),$(2)); \
  for hook in $$($(call layout_section,$(1),$(2)) | grep -o '[a-z_]*\.tcl' | sort -u); do \
    if [ -f flow/scripts/$$hook ]; then cat flow/scripts/$$hook; elif [ -f flow/$(1)/$$hook ]; then cat flow/$(1)/$$hook; \
    else echo "Layout: $(1) $(2) names $$hook, which is in neither flow/scripts nor flow/$(1)" >&2; exit 1; fi; done

define layout_level
$(call layout_stamps,$(1))/%.hash: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { $$(call layout_inputs,$(1),$$*); \
	  $$(if $$(filter synth,$$*),cat $$(call layout_netlist,$(1)) $$(call layout_sdc,$(1)) $(LAYOUT_EXTRA.$(1));) } \
	  | sha256sum > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; echo "Layout: $(1) $$* inputs changed"; fi

$(call layout_stamps,$(1))/synth.done: $(call layout_stamps,$(1))/synth.hash
	mkdir -p $(call layout_results,$(1))
	cp $(call layout_netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v
	cp $(call layout_sdc,$(1)) $(call layout_results,$(1))/1_2_yosys.sdc
	$$(call layout_flow,$(1),do-1_synth)
	touch $$@

$(foreach stage,$(filter-out synth,$(LAYOUT_STAGES)),
$(call layout_stamps,$(1))/$(stage).done: $(call layout_stamps,$(1))/$(stage).hash \
    $(call layout_stamps,$(1))/$(layout_previous.$(stage)).done
	$$(call layout_flow,$(1),$(layout_target.$(stage)))
	touch $$@
)

$(foreach stage,$(LAYOUT_STAGES),
.PHONY: $(stage)-$(1)
$(stage)-$(1): $(call layout_stamps,$(1))/$(stage).done
)

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call layout_stamps,$(1))/place.done
	LEVEL=$(1) CONFIG=flow/$(1)/config.mk \
	  FLOORPLAN_DEF=$(call layout_results,$(1))/2_floorplan.def \
	  PLACED_DEF=$(call layout_results,$(1))/3_place.def \
	  LEFS="$$(LAYOUT_LEFS.$(1))" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl

# The same check on the routed level, which holds the spare cells to the
# built clock tree and the cells that later stages added
.PHONY: check-floorplan-final-$(1)
check-floorplan-final-$(1): $(call layout_stamps,$(1))/finish.done
	LEVEL=$(1) CONFIG=flow/$(1)/config.mk \
	  FLOORPLAN_DEF=$(call layout_results,$(1))/2_floorplan.def \
	  PLACED_DEF=$(call layout_results,$(1))/6_final.def \
	  LEFS="$$(LAYOUT_LEFS.$(1))" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: clean-layout-$(1)
clean-layout-$(1):
	rm -rf $(LAYOUT_BUILD)/$(1)
endef

LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
LAYOUT_VIEWS := $(LAYOUT_BUILD)/engine/views
LAYOUT_LEFS.engine := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(LAYOUT_SRAM_DIR)/lef/$(LAYOUT_SRAM).lef
LAYOUT_LEFS.tracker := $(LAYOUT_LEFS.engine) $(LAYOUT_VIEWS)/engine.lef

# Both levels' constraints read the grade's core clock, their placement the
# grade's list of spare groups, and the top's floorplan the engine's abstract
# and timing views
LAYOUT_EXTRA.engine := constraints/core_clock.tcl flow/engine/spare_groups$(if $(GRADE_NAME),_$(GRADE_NAME)).txt
LAYOUT_EXTRA.tracker := constraints/core_clock.tcl flow/tracker/spare_groups$(if $(GRADE_NAME),_$(GRADE_NAME)).txt \
  $(LAYOUT_VIEWS)/engine.lef $(LAYOUT_VIEWS)/engine_slow.lib \
  $(LAYOUT_VIEWS)/engine_fast.lib

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Engine abstract and timing views from its final stage once there is one,
# else from placement, one session a corner, since a session with both gives
# the fast view slow clock-to-output
ENGINE_VIEW_STAGE ?= $(if $(wildcard $(call layout_results,engine)/6_final.odb),6_final,3_place)
layout_view_done := $(call layout_stamps,engine)/$(if $(filter 3_%,$(ENGINE_VIEW_STAGE)),place,$(if \
  $(filter 4_%,$(ENGINE_VIEW_STAGE)),cts,$(if $(filter 5_%,$(ENGINE_VIEW_STAGE)),route,finish))).done
layout_view_libs.slow := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(LAYOUT_SRAM_DIR)/lib/$(LAYOUT_SRAM)_slow_1p08V_125C.lib
layout_view_libs.fast := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(LAYOUT_SRAM_DIR)/lib/$(LAYOUT_SRAM)_fast_1p32V_m55C.lib
layout_view_libs.typ := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(LAYOUT_SRAM_DIR)/lib/$(LAYOUT_SRAM)_typ_1p20V_25C.lib

# Note the stage that the views come from, so that they are written again
# when another stage is asked for
$(LAYOUT_VIEWS)/stage: FORCE
	@mkdir -p $(@D)
	@echo $(ENGINE_VIEW_STAGE) | cmp -s - $@ || { echo $(ENGINE_VIEW_STAGE) > $@; echo "Layout: engine views from $(ENGINE_VIEW_STAGE)"; }

$(LAYOUT_VIEWS)/engine_%.lib: $(layout_view_done) flow/scripts/engine_views.tcl constraints/core_clock.tcl \
    $(LAYOUT_VIEWS)/stage
	@mkdir -p $(@D)
	VIEW_LIBS="$(layout_view_libs.$*)" VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(ENGINE_SDC) \
	  VIEW_DB=$(call layout_results,engine)/$(ENGINE_VIEW_STAGE).odb FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_TOOL) -exit flow/scripts/engine_views.tcl > $(@D)/engine_$*.log 2>&1 || { tail $(@D)/engine_$*.log; exit 1; }

$(LAYOUT_VIEWS)/engine.lef: $(LAYOUT_VIEWS)/engine_slow.lib $(LAYOUT_VIEWS)/engine_fast.lib $(LAYOUT_VIEWS)/engine_typ.lib

.PHONY: views-engine
views-engine: $(LAYOUT_VIEWS)/engine.lef

# Bad floorplan for the check: the placed engine's outline, banks and pins,
# with bank 1 mirrored in place
tests/cases/engine_bank_turned.def: $(call layout_stamps,engine)/place.done
	@mkdir -p $(@D)
	echo "# Generated by 'make $@' (tools/layout.mk) from the placed engine" > $@
	awk '/^\#/ {next} \
	  /^COMPONENTS/ {print "COMPONENTS 4 ;"; skip = 1; next} \
	  /^END COMPONENTS/ {skip = 0} \
	  skip && /RM_IHPSG13/ {if ($$0 ~ /bank\\\[1\\\]/) sub(/ N ;$$/, " FS ;"); print; next} \
	  /^(NETS|SPECIALNETS) / {drop = 1} /^END (NETS|SPECIALNETS)/ {drop = 0; next} \
	  !skip && !drop' $(call layout_results,engine)/3_place.def >> $@

# Bad floorplan of the top: the placed top's outline, engines, memories and
# pins, with the seed buffer turned back to R0 in place
tests/cases/tracker_seed_buffer_turned.def: $(call layout_stamps,tracker)/place.done
	@mkdir -p $(@D)
	echo "# Generated by 'make $@' (tools/layout.mk) from the placed top" > $@
	awk '/^\#/ {next} \
	  /^COMPONENTS/ {print "COMPONENTS 6 ;"; skip = 1; next} \
	  /^END COMPONENTS/ {skip = 0} \
	  skip && / (engine|RM_IHPSG13[A-Za-z0-9_]*) \+ FIXED/ {if ($$0 ~ /u_seed_path/) sub(/ W ;$$/, " N ;"); print; next} \
	  /^(NETS|SPECIALNETS) / {drop = 1} /^END (NETS|SPECIALNETS)/ {drop = 0; next} \
	  !skip && !drop' $(call layout_results,tracker)/3_place.def >> $@

# See the check fail on the turned bank, the turned seed buffer, a moved pin
# and an engine outline one row short of the given height
.PHONY: check-floorplan-fails
check-floorplan-fails: $(LAYOUT_VIEWS)/engine.lef
	@if LEVEL=engine CONFIG=flow/engine/config.mk FLOORPLAN_DEF=tests/cases/engine_bank_turned.def \
	  PLACED_DEF=tests/cases/engine_bank_turned.def LEFS="$(LAYOUT_LEFS.engine)" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_bad.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a turned bank"; exit 1; fi
	@grep -q 'neither R0 flush north' $(LAYOUT_BUILD)/check_bad.log
	@grep 'check: FAIL' $(LAYOUT_BUILD)/check_bad.log
	@echo "check-floorplan-fails: the check rejects the turned bank"
	@if LEVEL=tracker CONFIG=flow/tracker/config.mk PLACED_DEF=tests/cases/tracker_seed_buffer_turned.def \
	  LEFS="$(LAYOUT_LEFS.tracker)" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_bad_tracker.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a turned seed buffer"; exit 1; fi
	@grep 'check: FAIL  seed buffer' $(LAYOUT_BUILD)/check_bad_tracker.log
	@echo "check-floorplan-fails: the check rejects the turned seed buffer"
	awk '/^ *- clk_core / {found = 1} found && /PLACED \( 360 1271340 \)/ {sub(/1271340/, "1281340"); found = 0} 1' \
	  tests/cases/tracker_seed_buffer_turned.def > $(LAYOUT_BUILD)/tracker_pin_moved.def
	@if LEVEL=tracker CONFIG=flow/tracker/config.mk PLACED_DEF=$(LAYOUT_BUILD)/tracker_pin_moved.def \
	  LEFS="$(LAYOUT_LEFS.tracker)" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_bad_pin.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a moved pin"; exit 1; fi
	@grep 'check: FAIL  .* pins at the first release.s positions.*moved: clk_core' $(LAYOUT_BUILD)/check_bad_pin.log
	@echo "check-floorplan-fails: the check rejects clk_core moved by 10 um"
	sed 's/^export OUTLINE_CORE_HEIGHT = .*/export OUTLINE_CORE_HEIGHT = 1183.14/' flow/engine/config.mk \
	  > $(LAYOUT_BUILD)/engine_taller.mk
	@if LEVEL=engine CONFIG=$(LAYOUT_BUILD)/engine_taller.mk FLOORPLAN_DEF=tests/cases/engine_bank_turned.def \
	  PLACED_DEF=tests/cases/engine_bank_turned.def LEFS="$(LAYOUT_LEFS.engine)" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(LAYOUT_BUILD)/check_bad_height.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed an engine one row short of its outline"; exit 1; fi
	@grep 'check: FAIL  core height' $(LAYOUT_BUILD)/check_bad_height.log
	@echo "check-floorplan-fails: the check rejects an engine one row short of its outline"

# Picture of the placed engine
runs/engine_placed.png: $(call layout_stamps,engine)/place.done
	LEFS="$(LAYOUT_LEFS.engine)" DEF=$(call layout_results,engine)/3_place.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/scripts/picture.tcl

.PHONY: picture-engine
picture-engine: runs/engine_placed.png

.PHONY: FORCE
FORCE:

$(call layout_stamps,tracker)/synth.hash: $(LAYOUT_VIEWS)/engine.lef

# Picture of the routed top as drawn, from its final DEF. It does not ask for
# the finish stage, so that drawing never starts the layout flow.
runs/tracker_routed.png: $(call layout_results,tracker)/6_final.def flow/scripts/routed_picture.tcl
	LEFS="$(LAYOUT_LEFS.tracker)" DEF=$< IMAGE=$@ WIDTH=800 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_splash flow/scripts/routed_picture.tcl

.PHONY: picture-tracker
picture-tracker: runs/tracker_routed.png

# Pin positions of the top, from a routed top's DEF (the first release's
# for flow/tracker/pins.tcl: build commit a2e4e48 and give its 6_final.def)
.PHONY: pin-positions
pin-positions:
	@test -n "$(PIN_SOURCE_DEF)" || { echo "pin-positions: give PIN_SOURCE_DEF, the routed top's DEF"; exit 1; }
	LEFS="$(LAYOUT_LEFS.tracker)" DEF=$(PIN_SOURCE_DEF) PINS=flow/tracker/pins.tcl \
	  SOURCE="$(or $(PIN_SOURCE),$(PIN_SOURCE_DEF))" $(LAYOUT_VIEWER) -exit -no_splash scripts/pin_positions.tcl

# Hold cells of a routed level by the pins that they delay
define layout_census
.PHONY: hold-census-$(1)
hold-census-$(1):
	set -o pipefail; DB=$(call layout_results,$(1))/6_final.odb $(LAYOUT_TOOL) -exit scripts/hold_census.tcl 2>&1 \
	  | grep 'hold census'
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_census,$(level))))

# Scan links of the routed top by the clock subtrees that they join, timed
# on sign-off's fast parasitics in shift and func, with their hold cells
SCAN_HOLD_SIGNOFF ?= $(or $(BUILD),build)/signoff/tracker$(GRADE_NAME)
SCAN_HOLD_OUT ?= build/scanhold/tracker$(GRADE_NAME)

.PHONY: scan-hold-trace-tracker
scan-hold-trace-tracker:
	mkdir -p $(SCAN_HOLD_OUT)
	set -o pipefail; OUT=$(SCAN_HOLD_OUT) DEF=$(call layout_results,tracker)/6_final.def \
	  LEFS="$(LAYOUT_LEFS.tracker)" LIBS="$(layout_view_libs.fast) $(LAYOUT_VIEWS)/engine_fast.lib" \
	  SPEF=$(SCAN_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef SIGNOFF=$(SCAN_HOLD_SIGNOFF) \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/scan_hold_trace.tcl 2>&1 | tee $(SCAN_HOLD_OUT)/trace.log \
	  | grep -E 'scan hold trace|Error'

# The same trace on the state that the hold repair after routing started
# from, the global routing database with the flow's fast extraction of its
# routed wires, against the hold cells of the routed top's trace, which runs first
.PHONY: scan-hold-before-route-tracker
scan-hold-before-route-tracker:
	mkdir -p $(SCAN_HOLD_OUT)/before_route
	set -o pipefail; OUT=$(SCAN_HOLD_OUT)/before_route DB=$(call layout_results,tracker)/5_1_grt.odb \
	  LIBS="$(layout_view_libs.fast) $(LAYOUT_VIEWS)/engine_fast.lib" \
	  SPEF=$(call layout_results,tracker)/5_2_route_before_fast.spef ROUTED_LINKS=$(SCAN_HOLD_OUT)/links.tsv \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/scan_hold_trace.tcl 2>&1 | tee $(SCAN_HOLD_OUT)/before_route/trace.log \
	  | grep -E 'scan hold trace|Error'
