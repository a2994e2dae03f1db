# Engine partition

export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS := $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/engine/engine.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/engine_func.sdc

# Hit map banks
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast

# Floorplan
export LAYER_PARASITICS_FILE = $(HOOKS)/layer_rc.tcl
export PRE_FLOORPLAN_TCL = $(HOOKS)/engine_outline.tcl
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_CORE_HEIGHT = 1179.36
export OUTLINE_MARGIN = 10
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export SCAN_TIMING_TCL = $(HOOKS)/engine_scan_timing.tcl
export SCAN_ENABLE_TCL = $(HOOKS)/scan_timing.tcl
export SCAN_ENABLE_DELAY = 0.0
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = 0.65 0.5 0.15
export MACRO_PLACEMENT_TCL = $(HOOKS)/engine_macros.tcl
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export PLACE_DENSITY = 0.60
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export PDN_TCL = $(HOOKS)/engine_pdn.tcl
export POST_PDN_TCL = $(HOOKS)/floorplan_report.tcl

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/engine_pins.tcl
export PLACE_PINS_ARGS = -min_distance 5
# engine_global_place.tcl runs scan_chains.tcl, then adds the spare groups
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/engine_global_place.tcl
export SCAN_STITCH_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export FANOUT_TREES_TCL = $(HOOKS)/fanout_trees.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_report.tcl

# Spare groups: every logic cell within SPARE_REACH um of a group, with
# SPARE_MARGIN um kept for the cells that later stages add
export SPARE_CELLS_TCL = $(HOOKS)/spare_cells.tcl
# Groups stand at the places of the grade's committed list (make spare-groups)
export SPARE_GROUP_LIST = $(dir $(DESIGN_CONFIG))spare_groups$(if $(filter 150,$(CORE_GRADE)),_150).txt
export SPARE_REACH = 150
export SPARE_MARGIN = 10
export SPARE_PITCH = 135
export SPARE_CLEARANCE = 20
# Spare flip-flops of up to SPARE_CLUSTER_GROUPS neighbouring groups of one
# clock share a clock gate, whose enables are tied low
export SPARE_CLUSTER_GROUPS = 4

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -max_skew $(CTS_MAX_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/routing_layers.tcl
# Sign-off times the slow corner at maximum and the fast corner at minimum
# capacitance, 12% either side of the nominal extraction on this kit
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/route_repair.tcl
export ROUTE_RC_SCALES = slow 1.12 fast 0.88
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
