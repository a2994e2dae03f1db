# Top level

export DESIGN_NAME = tracker
export DESIGN_NICKNAME = tracker
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HOOKS := $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tracker/tracker.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/tracker_func.sdc

# Engine views and buffer memories
ENGINE_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/engine/views
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(ENGINE_VIEW_DIR)/engine.lef
ENGINE_GDS ?= $(ENGINE_VIEW_DIR)/../results/ihp-sg13g2/engine/base/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(ENGINE_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(ENGINE_VIEW_DIR)/engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(ENGINE_VIEW_DIR)/engine_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(ENGINE_VIEW_DIR)/engine_typ.lib

# Corners
export CORNERS = slow fast

# Floorplan
export LAYER_PARASITICS_FILE = $(HOOKS)/layer_rc.tcl
export PRE_FLOORPLAN_TCL = $(HOOKS)/tracker_outline.tcl
export OUTLINE_ASPECT = 1.5
export OUTLINE_CHANNEL = 20
export OUTLINE_BAND = 100
export OUTLINE_STRIP = 250
export OUTLINE_MARGIN = 20
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl
export SCAN_TIMING_TCL = $(HOOKS)/tracker_scan_timing.tcl
export SCAN_ENABLE_TCL = $(HOOKS)/scan_timing.tcl
export SCAN_ENABLE_DELAY = 0.0
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export ROUTING_ADJUSTMENTS = 0.3 0.3 0.15
export MACRO_PLACEMENT_TCL = $(HOOKS)/tracker_macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/tracker_regions.tcl
export WEST_STRIP_UNITS = u_link* u_ingest u_dispatcher u_seed_path u_core_reset
export EAST_STRIP_UNITS = u_merge u_track_path u_east_reset
export REGION_ROOM = 1.5
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export PLACE_DENSITY = 0.55
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export PDN_TCL = $(HOOKS)/tracker_pdn.tcl
export POST_PDN_TCL = $(HOOKS)/floorplan_report.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/tracker_pins.tcl
export TOP_PIN_POSITIONS = $(PROJECT_DIR)/flow/tracker/pins.tcl
# tracker_global_place.tcl runs scan_chains.tcl, buffers the engines' inputs,
# releases the strips and adds the spare groups (spare_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/tracker_global_place.tcl
export ENGINE_MASTER = engine
export ENGINE_INPUT_BUFFER = sg13g2_buf_4
export SCAN_STITCH_TCL = $(HOOKS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export FANOUT_TREES_TCL = $(HOOKS)/tracker_trees.tcl
# tracker_detail_place.tcl moves the engines' boundary resets, then runs
# place_report.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/tracker_detail_place.tcl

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
# Build the tree by geometry alone. With timing it spent 4.7 ns of skew on
# purpose and needed three times the hold buffers.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -max_skew $(CTS_MAX_SKEW) -no_timing
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
# Routing takes some hold from what this repair leaves, and the repair on
# the routed extraction below restores it, so the margin is the engine's
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/tracker_route_prep.tcl
export ROUTING_LAYERS_TCL = $(HOOKS)/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/antenna_margin.tcl
# Sign-off times the slow corner at maximum and the fast corner at minimum
# capacitance, 12% either side of the nominal extraction on this kit
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/route_repair.tcl
export ROUTE_RC_SCALES = slow 1.12 fast 0.88
# The flow's extraction read long top-level wires up to 0.08 ns better than
# sign-off's (150 MHz run V5), and a track path of engine 1 0.095 ns better
# (run K7), so the top keeps more setup in hand
export ROUTE_SETUP_MARGIN = 0.3
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
