# ECO 1, dead layers: synthesis of the patched RTL, the engine's ECO stage on
# its routed database, and the top's GDS with the new engine

ECO_BUILD := $(or $(BUILD),build)/eco1
ECO_SYNTH := $(ECO_BUILD)/synth/engine/engine.v
ECO_SKY130 := $(ECO_BUILD)/synth/sky130/tracker.v
eco_engine_base := $(call layout_results,engine)
eco_engine_results := $(LAYOUT_BUILD)/engine/results/ihp-sg13g2/engine/eco1
eco_tracker_base := $(call layout_results,tracker)
eco_tracker_results := $(LAYOUT_BUILD)/tracker/results/ihp-sg13g2/tracker/eco1
eco_stamps := $(call layout_stamps,engine)
ECO_VIEWS := $(LAYOUT_BUILD)/engine/views_eco1

.PHONY: synth-eco1 synth-eco1-sky130 eco1-engine eco1-tracker views-engine-eco1 eco1

# Synthesize the patched copy with the frozen synthesis script
define eco_synth
$(ECO_BUILD)/synth/$(1)/inputs.sha256: eco-sources synth-content
	$$(call synth_stamp,$$@,tools/synth.tcl tools/layout_eco.mk $(ECO_SOURCES)/rtl/*.f $(ECO_SOURCES)/rtl/*.sv \
	  $(ECO_SOURCES)/rtl/*/*.sv $(ECO_SOURCES)/rtl/kit/*/*.sv $(ECO_SOURCES)/constraints/* $$(synth_ihp_libs) $$(synth_sky130_libs))

$(ECO_BUILD)/synth/$(1)/$(2).v: $(ECO_BUILD)/synth/$(1)/inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(synth_run) cd $(ECO_SOURCES) && $$(SYNTH_TOOL) $(abspath tools/synth.tcl) $(1) $$(abspath $$(@D)) 2>&1 \
	  | tee $$(abspath $$(@D))/synth.log | grep -E '^synth:|FLOW-04[012]'
endef
$(eval $(call eco_synth,engine,engine))
$(eval $(call eco_synth,sky130,tracker))

synth-eco1: $(ECO_SYNTH)
synth-eco1-sky130: $(ECO_SKY130)

# Run the flow's tools on the engine's ECO variant
eco_flow = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/$(if $(filter engine,$(1)),eco1.mk,config.mk)) WORK_HOME=$(LAYOUT_BUILD)/$(1) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) FLOW_VARIANT=eco1 \
  SYNTH_NETLIST_FILES=$(abspath $(call layout_netlist,$(1))) SDC_FILE=$(abspath $(call layout_sdc,$(1))) \
  ENGINE_VIEW_DIR=$(ECO_VIEWS) ENGINE_GDS=$(eco_engine_results)/6_final.gds $(2)

# The ECO stage starts again when its script, settings or the patched netlist change
$(eco_stamps)/eco1.hash: FORCE $(ECO_SYNTH)
	@mkdir -p $(@D)
	@cat flow/scripts/eco1_dead_layers.tcl flow/engine/eco1.mk flow/engine/config.mk $(ECO_SYNTH) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "Layout: engine ECO 1 inputs changed"; fi

$(eco_stamps)/eco1.done: $(eco_stamps)/eco1.hash $(eco_stamps)/finish.done
	rm -rf $(eco_engine_results) && mkdir -p $(eco_engine_results)
	cp $(eco_engine_base)/6_final.odb $(eco_engine_results)/6_start.odb
	cp $(eco_engine_base)/6_final.sdc $(eco_engine_results)/6_start.sdc
	cp $(eco_engine_base)/6_final.sdc $(eco_engine_results)/5_route.sdc
	$(call eco_flow,engine,run RUN_SCRIPT=$(abspath flow/scripts/eco1_dead_layers.tcl) RUN_LOG_NAME_STEM=5_eco1)
	$(call eco_flow,engine,do-finish do-gds)
	touch $@

eco1-engine: $(eco_stamps)/eco1.done

# Views of the ECO'd engine, one session a corner
$(ECO_VIEWS)/engine_%.lib: $(eco_stamps)/eco1.done flow/scripts/engine_views.tcl constraints/core_clock.tcl
	@mkdir -p $(@D)
	VIEW_LIBS="$(layout_view_libs.$*)" VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(ENGINE_SDC) \
	  VIEW_DB=$(eco_engine_results)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_TOOL) -exit flow/scripts/engine_views.tcl > $(@D)/engine_$*.log 2>&1 || { tail $(@D)/engine_$*.log; exit 1; }

$(ECO_VIEWS)/engine.lef: $(ECO_VIEWS)/engine_slow.lib $(ECO_VIEWS)/engine_fast.lib $(ECO_VIEWS)/engine_typ.lib

views-engine-eco1: $(ECO_VIEWS)/engine.lef

# The top keeps release 1.1's routed database and takes the new engine's GDS
$(call layout_stamps,tracker)/eco1.done: $(call layout_stamps,tracker)/finish.done $(ECO_VIEWS)/engine.lef
	rm -rf $(eco_tracker_results) && mkdir -p $(eco_tracker_results) $(LAYOUT_BUILD)/tracker/logs/ihp-sg13g2/tracker/eco1
	for file in 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef; do \
	  cp $(eco_tracker_base)/$$file $(eco_tracker_results)/$$file; done
	$(call eco_flow,tracker,do-gds)
	touch $@

eco1-tracker: $(call layout_stamps,tracker)/eco1.done

eco1: eco1-tracker

# The project's own checks on the ECO's layouts: scan shift of every chain,
# flat timing, the floorplan targets, the drop budget and the hold census
.PHONY: scan-eco1-engine scan-eco1-tracker flat-timing-eco1 check-floorplan-eco1 ir-budget-eco1 hold-census-eco1
eco_checks = $(ECO_BUILD)/checks
eco_signoff = $(or $(BUILD),build)/signoff
eco_suffix = $(GRADE_NAME)_eco1

scan-eco1-engine: $(eco_stamps)/eco1.done
	$(MAKE) --no-print-directory scan-engine SCAN_BUILD=$(eco_checks)/scan \
	  ENGINE_PLACED_DEF=$(eco_engine_results)/6_final.def

scan-eco1-tracker: $(call layout_stamps,tracker)/eco1.done
	$(MAKE) --no-print-directory scan-tracker SCAN_BUILD=$(eco_checks)/scan \
	  ENGINE_PLACED_DEF=$(eco_engine_results)/6_final.def TRACKER_PLACED_DEF=$(eco_tracker_results)/6_final.def \
	  check_lefs.tracker="$(check_lefs.engine) $(ECO_VIEWS)/engine.lef"

flat-timing-eco1: $(call layout_stamps,tracker)/eco1.done
	BUILD=$(or $(BUILD),build) VARIANT=eco1 OUT=$(eco_checks)/flat tests/flat/run.sh

# The floorplan is release 1.1's, and the placed checks read the ECO's final DEFs
check-floorplan-eco1: $(call layout_stamps,tracker)/eco1.done
	LEVEL=engine CONFIG=flow/engine/config.mk FLOORPLAN_DEF=$(eco_engine_base)/2_floorplan.def \
	  PLACED_DEF=$(eco_engine_results)/6_final.def LEFS="$(LAYOUT_LEFS.engine)" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=tracker CONFIG=flow/tracker/config.mk FLOORPLAN_DEF=$(eco_tracker_base)/2_floorplan.def \
	  PLACED_DEF=$(eco_tracker_results)/6_final.def LEFS="$(LAYOUT_LEFS.engine) $(ECO_VIEWS)/engine.lef" \
	  $(LAYOUT_VIEWER) -exit -no_splash scripts/check_floorplan.tcl

ir-budget-eco1:
	python3 scripts/ir_budget.py --engine $(eco_signoff)/engine$(eco_suffix)/report.json \
	  --tracker $(eco_signoff)/tracker$(eco_suffix)/report.json

hold-census-eco1: $(call layout_stamps,tracker)/eco1.done
	set -o pipefail; DB=$(eco_engine_results)/6_final.odb $(LAYOUT_TOOL) -exit scripts/hold_census.tcl 2>&1 \
	  | grep 'hold census'
	set -o pipefail; DB=$(eco_tracker_results)/6_final.odb $(LAYOUT_TOOL) -exit scripts/hold_census.tcl 2>&1 \
	  | grep 'hold census'

# The patched RTL's sky130 netlist against the patched testbench, and the
# four-state reset run of the patched RTL
.PHONY: gates-eco1-sky130 xstate-eco1
gates-eco1-sky130: $(ECO_SKY130)
	SOURCE_ROOT=$(ECO_SOURCES) DESIGN_FILE=designs/tracker_eco1.json NETLIST=$(ECO_SKY130) \
	  GATES_BUILD=$(ECO_BUILD)/gates/sky130 bash tests/gates/sky130/run.sh

xstate-eco1: eco-sources
	@mkdir -p $(ECO_BUILD)/xstate
	@echo "xstate: running on the patched RTL, log in $(ECO_BUILD)/xstate/xstate.log"
	@cd $(ECO_SOURCES) && $(CHECK_SIMULATOR) sim -f rtl/ihp.f $(wildcard tests/models/ihp/*.v) \
	  $(abspath tests/xstate/xstate_tb.sv) --top xstate_tb --seed 1 --threads $(CHECK_THREADS) \
	  > $(abspath $(ECO_BUILD))/xstate/xstate.log 2>&1; status=$$?; \
	  grep 'xstate:' $(abspath $(ECO_BUILD))/xstate/xstate.log; grep -m 5 -A 1 '^ERROR' $(abspath $(ECO_BUILD))/xstate/xstate.log; exit $$status
