# Top strips

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set core [$block getCoreArea]

# Find the strips beside the engine array
set array_left [$core xMax]
set array_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_engine* [$inst getName]]} {
    set array_left [expr {min($array_left, [[$inst getBBox] xMin])}]
    set array_right [expr {max($array_right, [[$inst getBBox] xMax])}]
  }
}
set strips [dict create \
  west [list [$core xMin] [expr {$array_left - $keepout}] $::env(WEST_STRIP_UNITS)] \
  east [list [expr {$array_right + $keepout}] [$core xMax] $::env(EAST_STRIP_UNITS)]]

# Keep each unit's cells in its strip: the link receivers, ingest, event
# control and dispatcher west, where the streams arrive, and the merge and
# track port east, where the tracks leave. Only cells with the unit's name
# are held, and the rest of its logic follows them. Each region is centred
# on the engine array's channel and only as tall as the named cells need at
# the placement density, times REGION_ROOM for the unnamed logic and repair,
# so that the paths that meet in a unit stay short.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {side strip} $strips {
  lassign $strip x0 x1 units
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if {[string match $unit.* $name]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  set height [expr {$::env(REGION_ROOM) * $area / $::env(PLACE_DENSITY) / ($x1 - $x0)}]
  set y0 [expr {max([$core yMin], round($middle - $height / 2))}]
  set y1 [expr {min([$core yMax], round($middle + $height / 2))}]
  set region [odb::dbRegion_create $block ${side}_strip]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts "Strips: [llength $members] cells of [join $units {, }] in the $side strip,\
    [format %.1f [expr {double($x1 - $x0) / $dbu}]] x [format %.1f [expr {double($y1 - $y0) / $dbu}]] um"
}
