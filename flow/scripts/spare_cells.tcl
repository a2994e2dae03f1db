# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set pitch $::env(SPARE_PITCH)
set clearance $::env(SPARE_CLEARANCE)
set halo $::env(MACRO_KEEPOUT)

# Cells of one group, in two rows, each row starting with a flip-flop
set group_rows {
  {{flop_0 sg13g2_sdfrbpq_1} {inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2} {nand_0 sg13g2_nand2_2}
   {nand_1 sg13g2_nand2_2} {nor_0 sg13g2_nor2_2} {nor_1 sg13g2_nor2_2}}
  {{flop_1 sg13g2_sdfrbpq_1} {aoi sg13g2_a21oi_2} {oai sg13g2_o21ai_1} {xor sg13g2_xor2_1}
   {mux sg13g2_mux2_2} {buf sg13g2_buf_2} {tie sg13g2_tielo}}
}
set group_width 0
foreach row $group_rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      utl::error FLW 931 "Spare cell [lindex $cell 1] is not in the library."
    }
    set width [expr {$width + [$master getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}

# Collect the logic cells by their centres
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [string match spare_g* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count each signal pin as logic too
# Port buffers and hold cells are placed at the pin, past the registers that
# the grid covers.
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep groups off each macro, its halo and the clearance past it, which
# holds the pin rows of the banks and the channels between engines
set zones {}
set macro_boxes {}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {round(($halo + $clearance) * $dbu)}]
  lappend zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

# Leave out cells that global placement left over a macro or its halo
# Legalization moves them to an edge that the grid may not cover, so the pass
# after detailed placement finds them where they land.
set outside {}
foreach cell $logic {
  lassign $cell x y
  set over 0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set over 1
      break
    }
  }
  if {!$over} {
    lappend outside $cell
  }
}
puts "Spare groups: [expr {[llength $logic] - [llength $outside]}] logic cells over macros left out"
set logic $outside

# Groups of the first pass
# Run again after detailed placement, the script only adds groups beside the
# cells that legalization and repair put out of reach.
set existing [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> index]} {
    dict lappend existing [scan $index %d] $inst
  }
}
set top_up [expr {[dict size $existing] > 0}]

# Cover every row as well as the logic cells
# The tree, the repair and the hold cells that come after placement can land
# on rows far from any cell that placement put there. A repair buffer of the
# 150 MHz top stood 224 um from the nearest group in the west strip's empty
# south end, so the grid covers points every 20 um along every fifth row.
set area $logic
set sample [expr {round(20 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_height [[$row getSite] getHeight]
  if {([$box yMin] / $site_height) % 5 != 0} {
    continue
  }
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $sample} {
    lappend area [list $x [$box yMin]]
  }
}

# Pick the phase of the staggered grid that needs the fewest groups
# In u = x + y and v = x - y the grid is square with a pitch of twice the
# row step, and the nearest group in Manhattan distance is found by rounding.
set step [expr {round($pitch * $dbu)}]
set best [list 0 0 0 {}]
foreach phase_u [expr {$top_up ? {} : {0 1 2 3 4 5}}] {
  foreach phase_v {0 1 2 3 4 5} {
    set offset_u [expr {$phase_u * $step / 3}]
    set offset_v [expr {$phase_v * $step / 3}]
    set sites [dict create]
    foreach cell $area {
      lassign $cell x y
      set index_u [expr {round(double($x + $y - $offset_u) / (2 * $step))}]
      set index_v [expr {round(double($x - $y - $offset_v) / (2 * $step))}]
      dict incr sites "$index_u $index_v"
    }
    if {[lindex $best 3] eq {} || [dict size $sites] < [lindex $best 0]} {
      set best [list [dict size $sites] $offset_u $offset_v [dict keys $sites]]
    }
  }
}
lassign $best count offset_u offset_v site_keys
set sites {}
foreach key $site_keys {
  lassign $key index_u index_v
  set u [expr {$offset_u + 2 * $step * $index_u}]
  set v [expr {$offset_v + 2 * $step * $index_v}]
  lappend sites [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]
if {$top_up} {
  puts "Spare groups: [dict size $existing] in place, [llength $logic] logic cells"
} else {
  puts "Spare groups: $count grid sites over [llength $logic] logic cells and the rows, row step $pitch um"
}

# Pairs of rows, one above the other, by the lower row's edge
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row $row_list index [lsearch -all $row_list *] {
  dict lappend rows_at [lindex $row 0] $index
}
set row_pairs {}
dict for {row_y lowers} $rows_at {
  if {![dict exists $rows_at [expr {$row_y + $row_height}]]} {
    continue
  }
  foreach lower $lowers {
    foreach upper [dict get $rows_at [expr {$row_y + $row_height}]] {
      set x0 [expr {max([lindex $row_list $lower 1], [lindex $row_list $upper 1])}]
      set x1 [expr {min([lindex $row_list $lower 2], [lindex $row_list $upper 2])}]
      if {$x1 > $x0} {
        lappend row_pairs [list $row_y $x0 $x1 [lindex $row_list $lower 4] $lower $upper]
      }
    }
  }
}

# Find the free place for a group nearest to a point: the lower of its two
# rows and its left edge
proc ::spare_place {x y row_pairs row_height group_width zones groups} {
  set best {}
  foreach pair $row_pairs {
    lassign $pair row_y x0 x1 site lower upper
    set distance_y [expr {abs($row_y + $row_height - $y)}]
    if {$best ne {} && $distance_y >= [lindex $best 0]} {
      continue
    }

    # Subtract the blocked spans of this pair of rows
    set top [expr {$row_y + 2 * $row_height}]
    set free [list [list $x0 $x1]]
    foreach box [concat $zones $groups] {
      lassign $box b0 c0 b1 c1
      if {$c1 <= $row_y || $c0 >= $top} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span s0 s1
        if {$b1 <= $s0 || $b0 >= $s1} {
          lappend next $span
          continue
        }
        if {$b0 > $s0} {
          lappend next [list $s0 $b0]
        }
        if {$b1 < $s1} {
          lappend next [list $b1 $s1]
        }
      }
      set free $next
    }

    # Take the site-aligned left edge nearest to the point in each free span
    foreach span $free {
      lassign $span s0 s1
      set first [expr {$x0 + (($s0 - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($s1 - $group_width - $x0) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$x - $group_width / 2}]
      set left [expr {$x0 + (($want - $x0) / $site) * $site}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {$distance_y + abs($left + $group_width / 2 - $x)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $lower $upper $left]
      }
    }
  }
  return [lrange $best 1 end]
}

# Place one group at a point, returning the centres of its cells
proc ::spare_group {name_prefix x y row_list row_pairs row_height group_width zones groups_var group_rows} {
  upvar $groups_var groups
  set block [ord::get_db_block]
  set db [ord::get_db]
  set place [::spare_place $x $y $row_pairs $row_height $group_width $zones $groups]
  if {$place eq {}} {
    utl::error FLW 932 "No free place for spare group $name_prefix near ($x, $y)."
  }
  lassign $place lower upper left
  set bottom [lindex $row_list $lower 0]
  lappend groups [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + 2 * $row_height}]]
  set centres {}
  foreach cells $group_rows index [list $lower $upper] {
    lassign [lindex $row_list $index] row_y row_x0 row_x1 orient
    set cursor $left
    foreach cell $cells {
      lassign $cell role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name_prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend centres [list [expr {$cursor + [$master getWidth] / 2}] [expr {$row_y + $row_height / 2}]]
      set cursor [expr {$cursor + [$master getWidth]}]
    }
  }
  return $centres
}

# Read the committed places of the groups, where a list is given
# A rebuild keeps the groups of the release that first placed them, so that a
# later change finds every spare where the integrator's list shows it.
set listed {}
if {!$top_up && [info exists ::env(SPARE_GROUP_LIST)] && $::env(SPARE_GROUP_LIST) ne ""} {
  set list_file [open $::env(SPARE_GROUP_LIST)]
  foreach line [split [read $list_file] \n] {
    if {[regexp {^(spare_g\d{3})\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(place|cts)\s*$} $line -> name x y stage]} {
      lappend listed [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      utl::error FLW 933 "Spare group list $::env(SPARE_GROUP_LIST): cannot read '$line'."
    }
  }
  close $list_file
  if {[llength $listed] == 0} {
    utl::error FLW 934 "Spare group list $::env(SPARE_GROUP_LIST) holds no group."
  }
  set sites {}
  puts "Spare groups: [llength $listed] listed in $::env(SPARE_GROUP_LIST)"
}

# Place a group at every grid site, moved clear of the macros
set groups {}
set centres {}
set count 0
dict for {index insts} $existing {
  set xs {}
  set ys {}
  set group_centres {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lappend group_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend groups [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lappend centres $group_centres
  set count [expr {max($count, $index + 1)}]
}
set first $count

# Place each listed group with its lower left corner where the list has it
foreach entry $listed {
  lassign $entry name left bottom
  set index [scan [string range $name 7 end] %d]
  if {$index != $count} {
    utl::error FLW 935 "Spare group list: $name out of order, $count expected."
  }
  lappend centres [::spare_group $name [expr {$left + $group_width / 2}] [expr {$bottom + $row_height}] \
    $row_list $row_pairs $row_height $group_width $zones groups $group_rows]
  lassign [lindex $groups end] placed_left placed_bottom
  if {$placed_left != $left || $placed_bottom != $bottom} {
    utl::error FLW 936 "Spare group $name landed at ([expr {double($placed_left) / $dbu}],\
      [expr {double($placed_bottom) / $dbu}]), not at its listed place."
  }
  incr count
}
foreach site $sites {
  lassign $site x y
  lappend centres [::spare_group [format spare_g%03d $count] $x $y $row_list $row_pairs $row_height $group_width $zones \
    groups $group_rows]
  incr count
}

# Add a group beside any logic cell that no group reaches yet
# Cells that the tree and repair add later land among the others, so the
# flow holds a margin below the reach that the floorplan check asks for.
set hold [expr {round(($reach - $::env(SPARE_MARGIN)) * $dbu)}]
set added 0
foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $logic]] {
  lassign $cell x y
  set near 0
  foreach box $groups group_centres $centres {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy > $hold} {
      continue
    }
    foreach centre $group_centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $hold} {
        set near 1
        break
      }
    }
    if {$near} {
      break
    }
  }
  if {!$near} {
    lappend centres [::spare_group [format spare_g%03d $count] $x $y $row_list $row_pairs $row_height $group_width $zones \
      groups $group_rows]
    incr count
    incr added
  }
}
puts "Spare groups: [expr {$count - $first}] placed, $added of them for logic cells that the grid left out"

# Tie every input low, leave outputs open, and clock each flip-flop from the
# ungated clock of the registers around it, before the tree is built
# Where registers of two clocks lie within reach of a group, the nearest of
# each clock gives one flip-flop its clock, so that a change in either
# domain finds a spare on its own clock.
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}

proc ::spare_root_clock {net} {
  # Walk up through clock gates to the clock that feeds them
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq {} || ![string match *lgcp* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return $net
}

set reach_dbu [expr {round($reach * $dbu)}]
set clocks [dict create]
for {set index $first} {$index < $count} {incr index} {
  set prefix [format spare_g%03d $index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [$block findInst ${prefix}_tie]
  [$tie findITerm L_LO] connect $tie_net
  foreach role {inv_0 inv_1 nand_0 nand_1 nor_0 nor_1 aoi oai xor mux buf flop_0 flop_1} {
    set inst [$block findInst ${prefix}_$role]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
        $pin connect $tie_net
      }
    }
    if {![string match flop_* $role]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  # Find the clocks of the registers by distance from the group's first flip-flop
  set box [[$block findInst ${prefix}_flop_0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group_clocks {}
  foreach register [lsort -integer -index 3 [lmap register $registers {
    linsert $register end [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
  }]] {
    set clock [::spare_root_clock [[[lindex $register 2] findITerm CLK] getNet]]
    if {[llength $group_clocks] == 0 || ([lindex $register 3] <= $reach_dbu && [lsearch -exact $group_clocks $clock] < 0)} {
      lappend group_clocks $clock
    }
    if {[lindex $register 3] > $reach_dbu || [llength $group_clocks] == 2} {
      break
    }
  }
  foreach role {flop_0 flop_1} clock [list [lindex $group_clocks 0] [lindex $group_clocks end]] {
    [[$block findInst ${prefix}_$role] findITerm CLK] connect $clock
    dict incr clocks [$clock getName]
  }
}
dict for {clock flops} $clocks {
  puts "Spare groups: $flops flip-flops on $clock"
}

# Gate the spare flip-flops in clusters of neighbouring groups
# Each clock gate takes over the clock that its flip-flops had, and both of
# its enables go on the tie net of a group of its cluster. The flip-flops are
# then clocked in no mode, and the tree builder ends the tree at the gate. A
# change that uses a flip-flop drives its gate's GATE high in metal.
set gate_master [$db findMaster sg13g2_slgcp_1]
set cluster_size $::env(SPARE_CLUSTER_GROUPS)

proc ::spare_gate_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^spare_c\d+_gate$} [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return {}
}

# Split a list of {x y group flops} in two along its longer side, again and
# again, until each part holds at most the cluster size
proc ::spare_clusters {units size} {
  set total [llength $units]
  set parts [expr {($total + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set units [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] [lsort -index 2 $units]]]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {round(double($total) * $first_parts / $parts)}]
  return [concat [::spare_clusters [lrange $units 0 [expr {$first_count - 1}]] $size] \
    [::spare_clusters [lrange $units $first_count end] $size]]
}

# Collect the flip-flops that no spare gate clocks yet, by clock and group
set gate_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_gate$} [$inst getName] -> index]} {
    set gate_count [expr {max($gate_count, [scan $index %d] + 1)}]
  }
}
set ungated [dict create]
for {set index 0} {$index < $count} {incr index} {
  set prefix [format spare_g%03d $index]
  foreach role {flop_0 flop_1} {
    set flop [$block findInst ${prefix}_$role]
    set clock [[$flop findITerm CLK] getNet]
    if {[::spare_gate_of $clock] eq {}} {
      dict lappend ungated [$clock getName] $prefix $flop
    }
  }
}

# Find the spot in a row nearest to a point, which legalization then clears
proc ::spare_gate_place {x y row_list row_height width} {
  set best {}
  foreach row $row_list {
    lassign $row row_y x0 x1 orient site
    if {$x1 - $x0 < $width} {
      continue
    }
    set left [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
    set left [expr {min(max($left, $x0), $x1 - $width)}]
    set distance [expr {abs($row_y + $row_height / 2 - $y) + abs($left + $width / 2 - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $left $row_y $orient]
    }
  }
  return [lrange $best 1 end]
}

set gate_width [$gate_master getWidth]
set first_gate $gate_count
dict for {clock_name entries} $ungated {
  set clock [$block findNet $clock_name]

  # Take each group's flip-flops on this clock as one unit at their centre
  set units [dict create]
  foreach {prefix flop} $entries {
    dict lappend units $prefix $flop
  }
  set unit_list {}
  dict for {prefix flops} $units {
    set xs {}
    set ys {}
    foreach flop $flops {
      set box [$flop getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend unit_list [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $prefix $flops]
  }

  foreach cluster [::spare_clusters $unit_list $cluster_size] {
    # Stand the gate on the row nearest the centre of its flip-flops
    set sum_x 0
    set sum_y 0
    set flops {}
    foreach unit $cluster {
      lassign $unit x y prefix unit_flops
      set weight [llength $unit_flops]
      incr sum_x [expr {$x * $weight}]
      incr sum_y [expr {$y * $weight}]
      lappend flops {*}$unit_flops
    }
    set centre_x [expr {round($sum_x / double([llength $flops]))}]
    set centre_y [expr {round($sum_y / double([llength $flops]))}]
    lassign [::spare_gate_place $centre_x $centre_y $row_list $row_height $gate_width] left bottom orient
    set name [format spare_c%03d $gate_count]
    set gate [odb::dbInst_create $block $gate_master ${name}_gate]
    $gate setOrient $orient
    $gate setLocation $left $bottom
    $gate setPlacementStatus PLACED

    # Move the flip-flops from the clock onto the gated net
    set gated [odb::dbNet_create $block ${name}_clk]
    $gated setSigType CLOCK
    [$gate findITerm CLK] connect $clock
    [$gate findITerm GCLK] connect $gated
    foreach flop $flops {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $gated
    }

    # Tie both enables to the nearest group's tie net
    # The net and the gate are dont_touch, which bars new pins on them, so the
    # net's mark is lifted for the join and the gate's is set after it.
    set nearest {}
    foreach unit $cluster {
      lassign $unit x y prefix
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $prefix]
      }
    }
    set tie_net [$block findNet [lindex $nearest 1]_low]
    $tie_net setDoNotTouch 0
    [$gate findITerm GATE] connect $tie_net
    [$gate findITerm SCE] connect $tie_net
    $tie_net setDoNotTouch 1
    $gate setDoNotTouch 1

    puts "Spare gates: ${name}_gate on $clock_name for [llength $flops] flip-flops of\
      [join [lmap unit $cluster {lindex $unit 2}] {, }], enables on [$tie_net getName]"
    incr gate_count
  }
}
puts "Spare gates: [expr {$gate_count - $first_gate}] added, at most $cluster_size groups each"

# Join the groups to the supplies
global_connect
