# Top timing view and abstract

if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Time the routed top on its extracted parasitics, with the clock trees
# propagated so that the view carries their latency
if {[info exists ::env(VIEW_LIB)]} {
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]

  # Leave the source latency out of the model, since the chip sets its own
  set_clock_latency -source 0 [all_clocks]
  write_timing_model $::env(VIEW_LIB)
}
