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
  west [list [$core xMin] [$core yMin] [expr {$array_left - $keepout}] [$core yMax] $::env(WEST_STRIP_UNITS)] \
  east [list [expr {$array_right + $keepout}] [$core yMin] [$core xMax] [$core yMax] $::env(EAST_STRIP_UNITS)]]

# Keep each unit's cells in its strip: the link receivers, ingest, event
# control and dispatcher west, where the streams arrive, and the merge and
# track port east, where the tracks leave. Only cells with the unit's name
# are held, and the rest of its logic follows them.
dict for {side strip} $strips {
  lassign $strip x0 y0 x1 y1 units
  set region [odb::dbRegion_create $block ${side}_strip]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
      if {[string match $unit.* $name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "Strips: $count cells of [join $units {, }] in the $side strip,\
    [format %.1f [expr {double($x1 - $x0) / $dbu}]] um wide"
}
