# Top outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc ::snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Measure the engines, the buffer memories and the top's own cells
set engine NULL
set memory NULL
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match u_engine* [$inst getName]]} {
      set engine $master
    } else {
      set memory $master
    }
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$engine eq "NULL" || $memory eq "NULL"} {
  utl::error FLW 951 "The top needs the engine's abstract and the buffer memories."
}
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set memory_width [expr {double([$memory getWidth]) / $dbu}]
set memory_height [expr {double([$memory getHeight]) / $dbu}]

# Stack the engine array between the bands and beside the strips at their
# least sizes, then grow the short side to the aspect ratio: the bands when
# the die is too low, the strips when it is too narrow. The bands carry
# only the nets between a strip and the far engines, and each strip holds
# its buffer memory turned upright along its outer edge.
set channel [::snap $::env(OUTLINE_CHANNEL) $site_width]
set margin_x [::snap $::env(OUTLINE_MARGIN) $site_width]
set margin_y [::snap $::env(OUTLINE_MARGIN) $row_height]
set least_height [expr {2 * $::env(OUTLINE_BAND) + 2 * $engine_height + $channel + 2 * $margin_y}]
set least_width [expr {2 * $::env(OUTLINE_STRIP) + 2 * $engine_width + $channel + 2 * $margin_x}]
set aspect $::env(OUTLINE_ASPECT)
set die_height [expr {max($least_height, $least_width / $aspect)}]
set core_height [::snap [expr {$die_height - 2 * $margin_y}] [expr {2 * $row_height}]]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [::snap [expr {$aspect * $die_height - 2 * $margin_x}] [expr {2 * $site_width}]]
set die_width [expr {$core_width + 2 * $margin_x}]
set strip [expr {($core_width - 2 * $engine_width - $channel) / 2}]
set band [expr {($core_height - 2 * $engine_height - $channel) / 2}]
if {$strip < $memory_height + 2 * $::env(MACRO_KEEPOUT) + $::env(OUTLINE_STRIP)} {
  utl::error FLW 952 "A strip of $strip um cannot hold a buffer memory on its side and the logic beside it."
}

# Report how full the strips and bands are with the top's own cells
set free [expr {$core_width * $core_height - 4 * $engine_width * $engine_height \
  - 2 * $memory_width * $memory_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "Outline: engine [format %.2f $engine_width] x [format %.2f $engine_height] um,\
  channel [format %.2f $channel] um, bands [format %.2f $band] um, strips [format %.2f $strip] um"
puts "Outline: die [format %.2f $die_width] x [format %.2f $die_height] um,\
  [format %.3f [expr {$die_width / $die_height}]]:1"
puts "Outline: top cells [format %.0f $cell_area] um2 after the scan swap fill\
  [format %.1f [expr {100.0 * $cell_area / $free}]]% of the strips and bands"
puts "Outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
