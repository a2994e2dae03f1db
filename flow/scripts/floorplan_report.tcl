# Floorplan views and checks

# Stop on a supply net that leaves cells or macros unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
