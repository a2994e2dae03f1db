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
# track port east, where the tracks leave. Cells that carry a unit's name
# seed it.
set side_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {side strip} $strips {
    foreach unit [lindex $strip 2] {
      if {[string match $unit.* $name]} {
        dict set side_of $inst $side
      }
    }
  }
}

# Let unnamed logic join a side when every placed neighbour on its small nets
# belongs to that side, a few rounds deep. Cells beside an engine's pins stay
# free, so that they can sit at the engine. Held only by their registers,
# the units' gates spread around the regions and thousands of nets crossed
# their edges.
proc ::region_votes {inst side_of} {
  set votes [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} {
        return {}
      }
      if {$neighbour ne $inst && [dict exists $side_of $neighbour]} {
        dict incr votes [dict get $side_of $neighbour]
      }
    }
  }
  return $votes
}
for {set round 0} {$round < 4} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $side_of $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [::region_votes $inst $side_of]
    if {[dict size $votes] == 1} {
      lappend joined $inst [lindex [dict keys $votes] 0]
    }
  }
  foreach {inst side} $joined {
    dict set side_of $inst $side
  }
}

# Centre each region on the engine array's channel and make it only as tall
# as its cells need at the placement density, times REGION_ROOM for repair,
# so that the paths that meet in a unit stay short
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {side strip} $strips {
  lassign $strip x0 x1 units
  set members [dict keys [dict filter $side_of value $side]]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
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
  puts "Strips: [llength $members] cells of [join $units {, }] and their logic in the $side strip,\
    [format %.1f [expr {double($x1 - $x0) / $dbu}]] x [format %.1f [expr {double($y1 - $y0) / $dbu}]] um"
}
