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
set_io_pin_constraint -pin_names $west -region left:0-[format %.2f $height]
set_io_pin_constraint -pin_names $east -region right:0-[format %.2f $height]
set_io_pin_constraint -pin_names $south -region bottom:0-[format %.2f [expr {$width / 2}]]
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south in the west half"
