# Top power grid

# Tie supply pins, the memories' array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps, and TopMetal2 straps as the die's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 3.6 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Find the engine and memory masters
set engines {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_engine* [$inst getName]]} {
    lappend engines [[$inst getMaster] getName]
  } else {
    lappend memories [[$inst getMaster] getName]
  }
}
set engines [lsort -unique $engines]
set memories [lsort -unique $memories]

# Join the engines' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name engines -macro -cells $engines -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Cross the memories with TopMetal1 straps, stacked down to their Metal4
# supply bars. The memories stand upright in the strips, so the bars run
# east to west and Metal5, which also runs east to west, cannot cross them.
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memories -layer TopMetal1 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 TopMetal1}
add_pdn_connect -grid memories -layers {TopMetal1 TopMetal2}
