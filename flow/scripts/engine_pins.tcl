# Engine pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_KEEPOUT)

# Find the band between the bank rows
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set low [expr {double($band_bottom) / $dbu + $halo}]
set high [expr {double($band_top) / $dbu - $halo}]

# Put every port on the west edge of the band, facing the top's west strip
set ports [lmap port [$block getBTerms] {
  expr {[[$port getNet] getSigType] in {POWER GROUND} ? [continue] : [$port getName]}
}]
set_io_pin_constraint -pin_names $ports -region left:[format %.2f $low]-[format %.2f $high]
puts "Pins: [llength $ports] ports on the west edge from [format %.1f $low] to [format %.1f $high] um"
