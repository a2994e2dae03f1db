# Synthesis and equivalence

SYNTH_DIR := $(or $(BUILD),build)/synth
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
NETLIST_WRITER ?= laypnr
synth_run := set -o pipefail; export TMPDIR=/tmp;

synth_list = $(shell sed -e 's/\#.*//' -e '/^[[:space:]]*$$/d' $(1) 2>/dev/null)
synth_ihp_libs := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
synth_ihp_lefs := \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
synth_sky130_libs := \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

synth_inputs.engine = constraints/core_clock.tcl constraints/engine_func.sdc rtl/ihp.f $(call synth_list,rtl/ihp.f) $(synth_ihp_libs)
synth_inputs.tracker = constraints/core_clock.tcl constraints/tracker_func.sdc rtl/ihp.f $(call synth_list,rtl/ihp.f) $(synth_ihp_libs)
synth_inputs.sky130 = rtl/sky130.f $(call synth_list,rtl/sky130.f) $(synth_sky130_libs)

.PHONY: synth-engine synth-tracker synth-sky130 synth-units equiv-engine synth-content
synth-content: ;

# Hash the inputs of a stage
# The stamp is rewritten only when the hash changes, so that a stage is redone for new content and never for a new date.
define synth_stamp
	@mkdir -p $(dir $(1))
	@{ $(SYNTH_TOOL) --version; echo "grade $(CORE_GRADE)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "synth: inputs of $(dir $(1)) changed"; fi
endef

# Synthesize one level
define synth_level
$(SYNTH_DIR)/$(1)/inputs.sha256: synth-content
	$$(call synth_stamp,$$@,tools/synth.tcl tools/synth.mk $(synth_inputs.$(1)))

$(SYNTH_DIR)/$(1)/$(2).v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@rm -f $$@
	$(synth_run) $(SYNTH_TOOL) tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) 2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	@grep -h -E '\[FLOW-04[012]\]' $(SYNTH_DIR)/$(1)/synth.log >> $(SYNTH_DIR)/$(1)/summary.txt || true
	@cat $(SYNTH_DIR)/$(1)/summary.txt

synth-$(1): $(SYNTH_DIR)/$(1)/$(2).v
endef

$(eval $(call synth_level,engine,engine))
$(eval $(call synth_level,tracker,tracker))
$(eval $(call synth_level,sky130,tracker))

# Hand the netlists to the layout flow
# The flow's first stage hashes and copies the netlist, so it waits for synthesis of the same name.
$(abspath $(or $(BUILD),build))/flow/engine/stamps/synth.hash: $(SYNTH_DIR)/engine/engine.v
$(abspath $(or $(BUILD),build))/flow/tracker/stamps/synth.hash: $(SYNTH_DIR)/tracker/tracker.v

# Count cells by unit
# This second build keeps every module, so that its cells can be counted by unit. Its netlist is not used.
synth-units: $(SYNTH_DIR)/engine/inputs.sha256 $(SYNTH_DIR)/tracker/inputs.sha256
	@mkdir -p $(SYNTH_DIR)/units
	$(synth_run) $(SYNTH_TOOL) tools/synth.tcl engine $(SYNTH_DIR)/units/engine units 2>&1 | tee $(SYNTH_DIR)/units/engine.log
	$(synth_run) $(SYNTH_TOOL) tools/synth.tcl tracker $(SYNTH_DIR)/units/tracker units 2>&1 | tee $(SYNTH_DIR)/units/tracker.log

# Prove the engine's last netlist equal to its RTL
# That is the placed DEF of the layout flow once there is one, else the synthesized netlist.
ENGINE_PLACED_DEF ?= $(or $(BUILD),build)/flow/engine/results/ihp-sg13g2/engine/base/3_place.def
EQUIV_DIR := $(SYNTH_DIR)/equiv/engine
equiv_source = $(firstword $(wildcard $(ENGINE_PLACED_DEF)) $(SYNTH_DIR)/engine/engine.v)

$(EQUIV_DIR)/inputs.sha256: synth-content $(SYNTH_DIR)/engine/engine.v
	$(call synth_stamp,$@,tools/eqcheck/* rtl/ihp.f $(call synth_list,rtl/ihp.f) $(equiv_source) $(SYNTH_DIR)/engine/engine.v)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equiv: proving $(equiv_source) against the RTL"
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	cp $(synth_ihp_libs) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/engine/stages $(EQUIV_DIR)/in/stages
	$(synth_run) $(SYNTH_TOOL) ref --top engine $(addprefix --lib ,$(synth_ihp_libs)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(call synth_list,rtl/ihp.f) \
		2>&1 | tee $(EQUIV_DIR)/ref.log
ifneq ($(suffix $(equiv_source)),.def)
	cp $(equiv_source) $(EQUIV_DIR)/netlist.v
else
	$(synth_run) LEFS="$(synth_ihp_lefs)" DEF=$(equiv_source) NETLIST=$(EQUIV_DIR)/netlist.v \
		$(NETLIST_WRITER) -exit tools/eqcheck/def_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log
endif
	tclsh tools/eqcheck/remove_ports.tcl $(EQUIV_DIR)/netlist.v $(EQUIV_DIR)/in/net.v scan_out
	cp tools/eqcheck/engine.yaml $(EQUIV_DIR)/job.yaml
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then \
		echo "equiv: the RTL leaves values open (in/ref.findings), so an x of the RTL matches either value"; \
		echo "golden_x: dont_care" >> $(EQUIV_DIR)/job.yaml; fi
	$(synth_run) cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee eqcheck.out
	@touch $@
	@echo "equiv: the engine netlist equals the RTL"

equiv-engine: $(EQUIV_DIR)/passed
