# Repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# follow the clock latency
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(SCAN_TIMING_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
