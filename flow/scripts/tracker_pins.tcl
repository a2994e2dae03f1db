# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Sort the ports by edge: data flows in from the west and out to the east,
# and the test ports leave through the west half of the south edge
set west {}
set east {}
set south {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {[regexp {^track_} $name]} {
    lappend east $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend south $name
  } elseif {[regexp {^(link|seed_|clk_|rst_)} $name]} {
    lappend west $name
  } else {
    utl::error FLW 961 "Port $name has no edge."
  }
}
# Face the data ports to their units' regions in the strips
proc ::region_span {block name height} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    return [list 0 $height]
  }
  set box [lindex [$region getBoundaries] 0]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
lassign [::region_span $block west_strip $height] west_low west_high
lassign [::region_span $block east_strip $height] east_low east_high
set_io_pin_constraint -pin_names $west -region left:[format %.2f $west_low]-[format %.2f $west_high]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $east_low]-[format %.2f $east_high]
set_io_pin_constraint -pin_names $south -region bottom:0-[format %.2f [expr {$width / 2}]]
puts "Pins: [llength $west] west from [format %.0f $west_low] to [format %.0f $west_high] um,\
  [llength $east] east from [format %.0f $east_low] to [format %.0f $east_high] um, [llength $south] south in the west half"
