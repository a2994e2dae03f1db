# ECO 2, record count: synthesis of the patched RTL, and the metal-only stage
# on the grade's routed top (connect the spares, take off the wiring at the
# pins that left, route on Metal1 to Metal3 with every other net held,
# splice, then the flow's report and GDS stages)

ECO2_BUILD := $(or $(BUILD),build)/eco2
ECO2_SYNTH := $(ECO2_BUILD)/synth/tracker/tracker.v
ECO2_SKY130 := $(ECO2_BUILD)/synth/sky130/tracker.v
ECO2_SUFFIX := $(if $(GRADE_NAME),_$(GRADE_NAME))
ECO2_CONNECTIONS := eco/eco2/connections$(ECO2_SUFFIX).txt
ECO2_SPARES := eco/eco2/spares$(ECO2_SUFFIX).txt
ECO2_AVOID := eco/eco2/avoid$(ECO2_SUFFIX).txt
ECO2_STAGE := $(ECO2_BUILD)/stage
eco2_base := $(call layout_results,tracker)
eco2_results := $(LAYOUT_BUILD)/tracker/results/ihp-sg13g2/tracker/eco2
eco2_stamps := $(call layout_stamps,tracker)
ECO2_ROUTE_ITERATIONS ?= 40
# Low wiring of a changed net taken off around each pin that left it, in DEF units
ECO2_CLEARANCE ?= 3000

.PHONY: synth-eco2 synth-eco2-sky130 eco2-mapping eco2-tracker

# Synthesize the patched copy with the frozen synthesis script
define eco2_synth
$(ECO2_BUILD)/synth/$(1)/inputs.sha256: eco-sources synth-content
	$$(call synth_stamp,$$@,tools/synth.tcl tools/layout_eco2.mk $(ECO_SOURCES)/rtl/*.f $(ECO_SOURCES)/rtl/*.sv \
	  $(ECO_SOURCES)/rtl/*/*.sv $(ECO_SOURCES)/rtl/kit/*/*.sv $(ECO_SOURCES)/constraints/* $$(synth_ihp_libs) $$(synth_sky130_libs))

$(ECO2_BUILD)/synth/$(1)/$(2).v: $(ECO2_BUILD)/synth/$(1)/inputs.sha256
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(synth_run) cd $(ECO_SOURCES) && $$(SYNTH_TOOL) $(abspath tools/synth.tcl) $(1) $$(abspath $$(@D)) 2>&1 \
	  | tee $$(abspath $$(@D))/synth.log | grep -E '^synth:|FLOW-04[012]'
endef
$(eval $(call eco2_synth,tracker,tracker))
$(eval $(call eco2_synth,sky130,tracker))

synth-eco2: $(ECO2_SYNTH)
synth-eco2-sky130: $(ECO2_SKY130)

# The spare cells and pin moves, chosen on the routed top; the lists are
# committed, and this target writes them again
eco2-mapping: $(eco2_stamps)/finish.done
	@mkdir -p $(ECO2_STAGE)
	ECO_START_DB=$(eco2_base)/6_final.odb ECO_FACTS=$(ECO2_STAGE)/facts.txt ECO_EAST_FROM=3300000 \
	  $(LAYOUT_TOOL) -exit scripts/eco2_layout.tcl > $(ECO2_STAGE)/facts.log 2>&1 || { tail $(ECO2_STAGE)/facts.log; exit 1; }
	python3 scripts/eco2_mapping.py --facts $(ECO2_STAGE)/facts.txt --grade $(GRADE) \
	  --connections $(ECO2_CONNECTIONS) --spares $(ECO2_SPARES) \
	  $(if $(wildcard $(ECO2_AVOID)),--avoid $(ECO2_AVOID))

eco2_lefs = $(LAYOUT_LEFS.tracker)
eco2_tech_lef = $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef
eco2_flow = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/tracker/config.mk) WORK_HOME=$(LAYOUT_BUILD)/tracker \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) FLOW_VARIANT=eco2 \
  SYNTH_NETLIST_FILES=$(abspath $(TRACKER_NETLIST)) SDC_FILE=$(abspath $(TRACKER_SDC)) ENGINE_VIEW_DIR=$(LAYOUT_VIEWS) $(1)

# The stage starts again when its scripts, its lists or the start change
$(eco2_stamps)/eco2.hash: FORCE
	@mkdir -p $(@D)
	@cat flow/scripts/eco2_connect.tcl flow/scripts/eco2_route.tcl flow/scripts/eco2_load.tcl scripts/eco2_wiring.py \
	  tools/layout_eco2.mk $(ECO2_CONNECTIONS) | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "Layout: tracker ECO 2 inputs changed"; fi

$(eco2_stamps)/eco2.done: $(eco2_stamps)/eco2.hash $(eco2_stamps)/finish.done
	rm -rf $(eco2_results) $(ECO2_STAGE)/route && mkdir -p $(eco2_results) $(ECO2_STAGE)/route \
	  $(LAYOUT_BUILD)/tracker/logs/ihp-sg13g2/tracker/eco2 $(LAYOUT_BUILD)/tracker/reports/ihp-sg13g2/tracker/eco2
	ECO_START_DB=$(eco2_base)/6_final.odb ECO_CONNECTIONS=$(ECO2_CONNECTIONS) ECO_PINS=$(ECO2_STAGE)/route/pins.json \
	  ECO_EDITED_DEF=$(ECO2_STAGE)/route/edited.def ECO_EDITED_DB=$(ECO2_STAGE)/route/edited.odb \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco2_connect.tcl > $(ECO2_STAGE)/route/connect.log 2>&1 \
	  || { tail $(ECO2_STAGE)/route/connect.log; exit 1; }
	grep '^ECO:' $(ECO2_STAGE)/route/connect.log | tail -3
	set -o pipefail; python3 scripts/eco2_wiring.py prune --lef $(eco2_tech_lef) --edited $(ECO2_STAGE)/route/edited.def \
	  --pins $(ECO2_STAGE)/route/pins.json --base $(ECO2_STAGE)/route/base.def --plan $(ECO2_STAGE)/route/plan.json \
	  --route-list $(ECO2_STAGE)/route/route.txt --reroute 'spare_g[0-9]+_low' --clearance $(ECO2_CLEARANCE) | tee $(ECO2_STAGE)/route/prune.log
	ECO_LEFS="$(eco2_lefs)" ECO_BASE_DEF=$(ECO2_STAGE)/route/base.def ECO_ROUTE_LIST=$(ECO2_STAGE)/route/route.txt \
	  ECO_MIN_LAYER=Metal2 ECO_MAX_LAYER=Metal3 ECO_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) \
	  ECO_DRC_REPORT=$(ECO2_STAGE)/route/drc.rpt ECO_ROUTED_DEF=$(ECO2_STAGE)/route/routed.def \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -exit flow/scripts/eco2_route.tcl > $(ECO2_STAGE)/route/route.log 2>&1 \
	  || { tail $(ECO2_STAGE)/route/route.log; exit 1; }
	set -o pipefail; python3 scripts/eco2_wiring.py drc --plan $(ECO2_STAGE)/route/plan.json --pins $(ECO2_STAGE)/route/pins.json \
	  --report $(ECO2_STAGE)/route/drc.rpt | tee $(ECO2_STAGE)/route/drc.log
	set -o pipefail; python3 scripts/eco2_wiring.py splice --lef $(eco2_tech_lef) --base $(ECO2_STAGE)/route/base.def \
	  --routed $(ECO2_STAGE)/route/routed.def --plan $(ECO2_STAGE)/route/plan.json \
	  --final $(ECO2_STAGE)/route/final.def | tee $(ECO2_STAGE)/route/splice.log
	ECO_LEFS="$(eco2_lefs)" ECO_FINAL_DEF=$(ECO2_STAGE)/route/final.def ECO_FILL_DB=$(eco2_results)/6_1_fill.odb \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco2_load.tcl > $(ECO2_STAGE)/route/load.log 2>&1 \
	  || { tail $(ECO2_STAGE)/route/load.log; exit 1; }
	cp $(eco2_base)/6_final.sdc $(eco2_results)/6_1_fill.sdc
	cp $(eco2_base)/6_final.sdc $(eco2_results)/6_final.sdc
	$(call eco2_flow,do-6_report do-gds)
	touch $@

eco2-tracker: $(eco2_stamps)/eco2.done
