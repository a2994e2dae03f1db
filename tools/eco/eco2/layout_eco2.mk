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
ECO2_REGISTERS := eco/eco2/registers$(ECO2_SUFFIX).txt
ECO2_EQUIV := $(ECO2_BUILD)/equiv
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
	  --connections $(ECO2_CONNECTIONS) --spares $(ECO2_SPARES) --registers $(ECO2_REGISTERS) \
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
	@{ cat flow/scripts/eco2_connect.tcl flow/scripts/eco2_route.tcl flow/scripts/eco2_load.tcl scripts/eco2_wiring.py \
	  $(ECO2_CONNECTIONS); echo "$(ECO2_ROUTE_ITERATIONS) $(ECO2_CLEARANCE) $(LAYOUT_THREADS)"; } | sha256sum > $@.new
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
	  --pins $(ECO2_STAGE)/route/pins.json --final $(ECO2_STAGE)/route/final.def | tee $(ECO2_STAGE)/route/splice.log
	ECO_LEFS="$(eco2_lefs)" ECO_FINAL_DEF=$(ECO2_STAGE)/route/final.def ECO_FILL_DB=$(eco2_results)/6_1_fill.odb \
	  $(LAYOUT_TOOL) -exit flow/scripts/eco2_load.tcl > $(ECO2_STAGE)/route/load.log 2>&1 \
	  || { tail $(ECO2_STAGE)/route/load.log; exit 1; }
	cp $(eco2_base)/6_final.sdc $(eco2_results)/6_1_fill.sdc
	cp $(eco2_base)/6_final.sdc $(eco2_results)/6_final.sdc
	$(call eco2_flow,do-6_report do-gds)
	touch $@

eco2-tracker: $(eco2_stamps)/eco2.done

# Prove the ECO top equal to the synthesized patched RTL, register by
# register, the engines as boxes. The used spare flip-flops keep their
# instance names, so a copy of the netlist takes the register names of the
# committed map first. Sign-off's rtl check compares the same netlist with
# the patched RTL itself.
.PHONY: equiv-eco2
equiv-eco2: $(eco2_stamps)/eco2.done $(ECO2_SYNTH)
	rm -rf $(ECO2_EQUIV) && mkdir -p $(ECO2_EQUIV)/in
	cp $(synth_ihp_libs) $(ECO2_EQUIV)/in/
	cp -r $(ECO2_BUILD)/synth/tracker/stages $(ECO2_EQUIV)/in/stages
	$(synth_run) cd $(ECO_SOURCES) && $(SYNTH_TOOL) ref --top tracker --blackbox engine \
	  $(addprefix --lib ,$(synth_ihp_libs)) --remove-port scan_out -o $(abspath $(ECO2_EQUIV))/in/ref.v \
	  $$(sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' rtl/ihp.f) 2>&1 | tee $(abspath $(ECO2_EQUIV))/ref.log | tail -n 3
	tclsh tools/eqcheck/remove_ports.tcl $(ECO2_SYNTH) $(ECO2_EQUIV)/in/golden.v scan_out
	$(synth_run) LEFS="$(eco2_lefs)" DEF=$(eco2_results)/6_final.def NETLIST=$(ECO2_EQUIV)/netlist.v \
	  $(NETLIST_WRITER) -exit tools/eqcheck/def_netlist.tcl > $(ECO2_EQUIV)/netlist.log 2>&1
	python3 scripts/eco2_register_names.py $(ECO2_EQUIV)/netlist.v $(ECO2_REGISTERS) $(ECO2_EQUIV)/named.v
	tclsh tools/eqcheck/remove_ports.tcl $(ECO2_EQUIV)/named.v $(ECO2_EQUIV)/in/net.v scan_out
	cp tools/eqcheck/tracker_eco2.yaml $(ECO2_EQUIV)/job.yaml
	$(synth_run) cd $$(realpath $(ECO2_EQUIV)) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee eqcheck.out | grep 'Verdict'
	@echo "equiv-eco2: the ECO top equals the synthesized patched RTL, register by register"

# The project's own checks on the ECO top: flat timing with the worst paths
# through every used spare's output and every pin that a new wire taps, the
# hold census and the drop budget
ECO2_CHECKS := $(ECO2_BUILD)/checks
eco2_signoff := $(or $(BUILD),build)/signoff/tracker$(GRADE_NAME)_eco2

.PHONY: flat-timing-eco2 hold-census-eco2 ir-budget-eco2 xstate-eco2 gates-eco2-sky130 eco2-through
eco2-through: $(ECO2_CONNECTIONS)
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/eco2_through.py --connections $(ECO2_CONNECTIONS) --spares $(ECO2_SPARES) > $(ECO2_CHECKS)/through.txt
	@echo "eco2-through: $$(wc -l < $(ECO2_CHECKS)/through.txt) pins in $(ECO2_CHECKS)/through.txt"

flat-timing-eco2: eco2-through $(eco2_stamps)/eco2.done
	BUILD=$(or $(BUILD),build) VARIANT=eco2 ENGINE_VARIANT=base OUT=$(ECO2_CHECKS)/flat \
	  THROUGH=$(abspath $(ECO2_CHECKS)/through.txt) \
	  tests/flat/run.sh

# The same paths on release 2.0.1's top, for the record's before and after
flat-timing-eco2-before: eco2-through
	BUILD=$(or $(BUILD),build) OUT=$(ECO2_CHECKS)/flat_before THROUGH=$(abspath $(ECO2_CHECKS)/through.txt) \
	  tests/flat/run.sh

hold-census-eco2: $(eco2_stamps)/eco2.done
	set -o pipefail; DB=$(eco2_results)/6_final.odb $(LAYOUT_TOOL) -exit scripts/hold_census.tcl 2>&1 \
	  | grep 'hold census'

ir-budget-eco2:
	python3 scripts/ir_budget.py --engine $(or $(BUILD),build)/signoff/engine$(GRADE_NAME)/report.json \
	  --tracker $(eco2_signoff)/report.json

# Reset the patched RTL from all-X and watch the control outputs, the end
# word's count among the track words
xstate-eco2: eco-sources
	@mkdir -p $(ECO2_CHECKS)/xstate
	@echo "xstate: running on the patched RTL, log in $(ECO2_CHECKS)/xstate/xstate.log"
	@cd $(ECO_SOURCES) && $(CHECK_SIMULATOR) sim -f rtl/ihp.f $(wildcard tests/models/ihp/*.v) \
	  $(abspath tests/xstate/xstate_tb.sv) --top xstate_tb --seed 1 --threads $(CHECK_THREADS) \
	  > $(abspath $(ECO2_CHECKS))/xstate/xstate.log 2>&1; status=$$?; \
	  grep 'xstate:' $(abspath $(ECO2_CHECKS))/xstate/xstate.log | tail -n 5; \
	  grep -m 5 -A 1 '^ERROR' $(abspath $(ECO2_CHECKS))/xstate/xstate.log; exit $$status

# The patched RTL's sky130 netlist against the patched testbench
gates-eco2-sky130: $(ECO2_SKY130)
	SOURCE_ROOT=$(ECO_SOURCES) DESIGN_FILE=designs/tracker_eco2.json NETLIST=$(ECO2_SKY130) \
	  GATES_BUILD=$(ECO2_BUILD)/gates/sky130 bash tests/gates/sky130/run.sh
