# Scan shift and four-state reset checks

CHECK_SIMULATOR ?= poppy
CHECK_THREADS ?= 4
CHECK_BUILD := $(or $(BUILD),build)
SCAN_BUILD := $(CHECK_BUILD)/scan
XSTATE_BUILD := $(CHECK_BUILD)/xstate

ENGINE_PLACED_DEF ?= $(CHECK_BUILD)/flow/engine/results/ihp-sg13g2/engine/base/3_place.def
TRACKER_PLACED_DEF ?= $(CHECK_BUILD)/flow/tracker/results/ihp-sg13g2/tracker/base/3_place.def

check_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
check_lefs.engine := $(check_platform)/lef/sg13g2_tech.lef $(check_platform)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
check_lefs.tracker := $(check_lefs.engine) $(CHECK_BUILD)/flow/engine/views/engine.lef

# Registers switch in zero time, so the specify blocks are left out
scan_simulate := $(CHECK_SIMULATOR) sim -nospecify --timescale 1ns/10ps --threads $(CHECK_THREADS) --seed 1

.PHONY: scan-engine scan-tracker scan-engine-fails xstate

# Write a placed DEF out as Verilog, with the writer of synth.mk
define check_netlist
$(SCAN_BUILD)/$(1)/$(1).v: $(2)
	@mkdir -p $$(@D)
	LEFS="$(check_lefs.$(1))" DEF=$(2) NETLIST=$$@ \
	  $$(NETLIST_WRITER) -exit tools/eqcheck/def_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail $$(@D)/netlist.log; exit 1; }
endef

$(eval $(call check_netlist,engine,$(ENGINE_PLACED_DEF)))
$(eval $(call check_netlist,tracker,$(TRACKER_PLACED_DEF)))

# Shift every chain of each level, the top with the engine's netlist in each instance
scan-engine: $(SCAN_BUILD)/engine/engine.v
	SIMULATE="$(scan_simulate)" BUILD=$(SCAN_BUILD)/engine tests/scan/run.sh engine $<

scan-tracker: $(SCAN_BUILD)/tracker/tracker.v $(SCAN_BUILD)/engine/engine.v
	SIMULATE="$(scan_simulate)" BUILD=$(SCAN_BUILD)/tracker tests/scan/run.sh tracker $^

# See the shift fail on a chain cut at its 500th register
scan-engine-fails: $(SCAN_BUILD)/engine/engine.v
	@mkdir -p $(SCAN_BUILD)/broken
	python3 tests/scan/break_link.py --top engine --chain 1 --position 500 $< $(SCAN_BUILD)/broken/engine.v
	@if SIMULATE="$(scan_simulate)" BUILD=$(SCAN_BUILD)/broken tests/scan/run.sh engine \
	    $(SCAN_BUILD)/broken/engine.v > $(SCAN_BUILD)/broken.log 2>&1; then \
	  echo "scan-engine-fails: the check passed a cut chain"; exit 1; fi
	@grep -E 'chain 1|passed' $(SCAN_BUILD)/broken.log
	@echo "scan-engine-fails: the check rejects the cut chain"

# Reset the RTL from all-X and watch the control outputs
xstate:
	@mkdir -p $(XSTATE_BUILD)
	@echo "xstate: running, log in $(XSTATE_BUILD)/xstate.log"
	@$(CHECK_SIMULATOR) sim -f rtl/ihp.f $(wildcard tests/models/ihp/*.v) tests/xstate/xstate_tb.sv \
	  --top xstate_tb --seed 1 --threads $(CHECK_THREADS) > $(XSTATE_BUILD)/xstate.log 2>&1; status=$$?; \
	  grep 'xstate:' $(XSTATE_BUILD)/xstate.log; grep -m 5 -A 1 '^ERROR' $(XSTATE_BUILD)/xstate.log; exit $$status

# Reference model self-test in the four-state simulator
.PHONY: sim-model
sim-model:
	@mkdir -p build/unit/model
	poppy sim rtl/kft_pkg.sv tb/kft_model_pkg.sv tests/unit/model/model_test.sv --top model_test --seed 1 \
	  | tee build/unit/model/simulator_run.log
	@grep -q " 0 failed" build/unit/model/simulator_run.log
