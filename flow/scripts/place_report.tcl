# Placement repair, views and checks

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Add spare groups beside the cells that legalization put out of reach
source $::env(SPARE_CELLS_TCL)

# Repair setup once the cells have their places, since the placement stage
# only mends slew and load, and weak drivers on long nets lead the worst
# paths until the clock tree stage
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# Write the placed design for the floorplan check, the picture and the
# equivalence check
write_def $::env(RESULTS_DIR)/3_place.def

# Stop on timing endpoints that no constraint reaches. An endpoint that only
# a set_max_delay from an unclocked port times is listed too, so keep those
# that still have a timed path.
# The clock pin of a spare flip-flop is left out where it is held at a
# constant, as its spare gate holds it with both enables tied low. Such a
# flip-flop is clocked in no mode and its data pins are tied too, so it
# starts and ends no path.
with_output_to_variable listing {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set untimed {}
set held 0
foreach line [split $listing \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} {
    continue
  }
  if {[regexp {^spare_g\d+_flop_\d+/CLK$} $pin] && [sta::pin_sim_logic_value [get_pins $pin]] in {0 1}} {
    incr held
    continue
  }
  with_output_to_variable paths {
    report_checks -to [get_pins $pin] -format end
  }
  if {[string match "*No paths found*" $paths]} {
    lappend untimed $pin
  }
}
puts "Spare flip-flops with their clock held by a spare gate: $held"
if {[llength $untimed] > 0} {
  utl::error FLW 941 "Untimed after placement: [lrange $untimed 0 9] ([llength $untimed] in all)."
}

# Report setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $reports/3_place_hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 200 -sort_by_slack > $reports/3_place_ends.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
