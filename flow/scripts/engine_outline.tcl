# Engine outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Count cell area with every register at its scan twin's area, since the swap
# follows the floorplan, and with a tie cell for each pin that a tie drives,
# as the floorplan gives each load its own
set cell_area 0.0
set macro_area 0.0
set registers 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[string match *tie* [$master getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set loads [expr {[llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] - 1}]
        set area [expr {$area * max(1, $loads)}]
      }
    }
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr registers
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 4} {
  utl::error FLW 901 "The engine needs four hit map banks, found [llength $macros]."
}

# Put two banks side by side in each row, with a channel of two halos between
set bank [[lindex $macros 0] getMaster]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set core_width [expr {2 * $bank_width + 2 * $halo}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Size the height for the utilization, macros counted, unless the height is
# given. Every grade keeps the outline of the first release, which was sized
# so from the first synthesis after the scan swap.
set utilization $::env(OUTLINE_UTILIZATION)
if {$::env(OUTLINE_CORE_HEIGHT) ne ""} {
  set core_height $::env(OUTLINE_CORE_HEIGHT)
} else {
  set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
}
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set band [expr {$core_height - 2 * $bank_height - 2 * $halo}]
if {$band < 100.0} {
  utl::error FLW 902 "The band between the bank rows is only [format %.1f $band] um."
}

# Keep the margin on the site and row grid so that no row is lost to snapping
set margin_x [expr {ceil($::env(OUTLINE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Outline: $registers registers, cell area [format %.0f $cell_area] um2 after the scan swap,\
  macro area [format %.0f $macro_area] um2"
puts "Outline: core [format %.2f $core_width] x [format %.2f $core_height] um at\
  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]%,\
  band [format %.1f $band] um"
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
