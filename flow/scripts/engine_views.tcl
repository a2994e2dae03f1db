# Engine timing view and abstract

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Leave the port drivers out of the view, since the model would count the
# driver into every arc
set ::env(ENGINE_VIEWS) 1
read_sdc $::env(VIEW_SDC)

# Read the extracted parasitics of a routed engine, else estimate them
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Propagate the clock once the engine has its tree, so that the view carries
# the tree's latency for the top to balance against
if {[regexp {^[4-6]_} [file tail $::env(VIEW_DB)]]} {
  set_propagated_clock [all_clocks]
}

# The model includes the source latency, which the top sets itself
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/engine_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/engine.lef
