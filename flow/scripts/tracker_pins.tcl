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

# Keep the pins off the stretch of edge behind a buffer memory, which blocks
# Metal1 to Metal4 there, and take the longer part of the span that is left
proc ::clear_of_memories {block span side} {
  lassign $span low high
  set dbu [$block getDbUnitsPerMicron]
  set keepout $::env(MACRO_KEEPOUT)
  set middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match u_engine* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {double([$box xMax]) / $dbu < $middle}]
    if {$west != ($side eq "west")} {
      continue
    }
    set bottom [expr {double([$box yMin]) / $dbu - $keepout}]
    set top [expr {double([$box yMax]) / $dbu + $keepout}]
    if {$top <= $low || $bottom >= $high} {
      continue
    }
    if {$bottom - $low >= $high - $top} {
      set high $bottom
    } else {
      set low $top
    }
  }
  return [list $low $high]
}
# Put every pin where the first release has it, when its positions are given
# Each grade must drop into the chip's floorplan of that release. Without the
# file the pins are placed afresh by the rules below.
if {$::env(TOP_PIN_POSITIONS) ne ""} {
  source $::env(TOP_PIN_POSITIONS)
  puts "Pins: [llength [concat $west $east $south]] placed from $::env(TOP_PIN_POSITIONS)"
  return
}

lassign [::clear_of_memories $block [::region_span $block west_strip $height] west] west_low west_high
lassign [::clear_of_memories $block [::region_span $block east_strip $height] east] east_low east_high
set_io_pin_constraint -pin_names $west -region left:[format %.2f $west_low]-[format %.2f $west_high]
set_io_pin_constraint -pin_names $east -region right:[format %.2f $east_low]-[format %.2f $east_high]
set_io_pin_constraint -pin_names $south -region bottom:0-[format %.2f [expr {$width / 2}]]
puts "Pins: [llength $west] west from [format %.0f $west_low] to [format %.0f $west_high] um,\
  [llength $east] east from [format %.0f $east_low] to [format %.0f $east_high] um, [llength $south] south in the west half"
