# Engine and buffer memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc ::snap {value step} {
  expr {round($value / $step) * $step}
}

# Centre the 2 x 2 engine array in the core, leaving equal strips west and
# east and equal bands south and north
set engine [[$block findInst u_engine0] getMaster]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set channel [expr {ceil($::env(OUTLINE_CHANNEL) / $site_width - 1e-9) * $site_width}]
set strip [::snap [expr {($core_right - $core_left - 2 * $engine_width - $channel) / 2}] $site_width]
set band [::snap [expr {($core_top - $core_bottom - 2 * $engine_height - $channel) / 2}] $row_height]
set west [expr {$core_left + $strip}]
set east [expr {$west + $engine_width + $channel}]
set south [expr {$core_bottom + $band}]
set north [expr {$south + $engine_height + $channel}]

# Put the west engines in R0 with their ports facing the west strip, and the
# east engines mirrored (MY) with their ports facing the east strip
set places [dict create \
  u_engine0 [list $west $north R0] \
  u_engine1 [list $west $south R0] \
  u_engine2 [list $east $north MY] \
  u_engine3 [list $east $south MY]]
dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "Engine $name at ([format %.2f $x], [format %.2f $y]) $orientation"
}

# Stand the seed buffer upright on the west edge of the west strip, at its
# north end, with its pins facing east into the strip (R90), and the track
# buffer on the east edge of the east strip, at its south end, with its pins
# facing west (R270). Each then sits beside its own path and off the bands.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_engine* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set length [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set depth [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  if {[string match -nocase *seed* $name]} {
    set place [list $core_left [expr {floor(($core_top - $length) / $row_height) * $row_height}] R90]
  } elseif {[string match -nocase *track* $name]} {
    set place [list [expr {floor(($core_right - $depth) / $site_width) * $site_width}] $core_bottom R270]
  } else {
    utl::error FLW 953 "Memory $name belongs to neither buffer."
  }
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "Memory $name at ([format %.2f $x], [format %.2f $y]) $orientation"
}
