# Placement views and checks

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Write the placed design for the floorplan check and the picture
write_def $::env(RESULTS_DIR)/3_place.def

# Stop on timing endpoints that no constraint reaches
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
puts $unconstrained
if {[regexp -nocase {warning} $unconstrained]} {
  utl::error FLW 941 "Unconstrained endpoints or unclocked registers after placement."
}

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/3_place_hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 200 > $reports/3_place_ends.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
